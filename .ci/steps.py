import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# GROUPS
# The steps of a group share one copy of the sources and run in order in it. Two steps that renew the copied sources of
# a release must not run at once in one folder, the steps after gpl read what it placed, and check-floorplan-bad writes
# its log into the build folder that gpl makes. Groups start longest first. The minutes are those of the last serial
# run, and those of ci-area are estimated from ci-power and the 1.6 placement.
GROUPS = {
    "area": ["ci-area"],  # about 9 min
    "layout": ["gpl", "equiv", "ci-early", "ci-check-floorplan", "check-floorplan-bad", "ci-own", "ci-stop"],  # 9.2 min
    "power": ["ci-power"],  # 9.0 min
    "bench": ["model-test", "ci-bench", "ci-framing"],  # 8.3 min
    "grade": ["ci-grade", "ci-spares", "ci-area-bench"],  # 7.5 min and 3.5 for the 1.6 bench
    "mem": ["ci-mem"],  # estimated as ci-area
    "mem-bench": ["ci-mem-bench", "mem-lockstep-short"],  # 3.5 min and 1
    "speed": ["ci-speed"],  # estimated as ci-mem
    "speed-bench": ["ci-speed-bench", "speed-lockstep-short"],  # estimated as mem-bench
}

# A group keeps two to three cores busy on average, so one group is started for every two to three cores. Synthesis, placement
# and the equivalence check run at 8 threads for a few minutes, the early sign-off at 6 processes and then 2, and a
# bench run at -j 4 averages under 2.
JOBS = int(os.environ.get("CI_JOBS") or max(1, os.cpu_count() // 2))

ROOT = Path.cwd()
CI = ROOT / "build" / "ci"
LOGS = CI / "logs"

output = threading.Lock()
results = {}


def clock(seconds):
    return f"{int(seconds) // 60}:{int(seconds) % 60:02d}"


# The lock check compares a project with files beside its root, so the folder that holds the copies links whatever lies
# beside the checkout.
def link_neighbours(reserved):
    for entry in CI.iterdir():
        if entry.is_symlink():
            entry.unlink()
    for entry in ROOT.parent.iterdir():
        link = CI / entry.name
        if entry != ROOT and entry.name not in reserved and not link.exists():
            link.symlink_to(entry)


def finish(group, step, status, wall, cpu):
    log = LOGS / f"{step}.log"
    results[step] = (status, wall, cpu, group)
    with output:
        print(f"== {step} ({group}): {status} in {clock(wall)}, log in {log.relative_to(ROOT)}", flush=True)
        sys.stdout.write(log.read_text(errors="replace"))
        sys.stdout.flush()


def run_group(group, steps):
    copy = CI / group
    with output:
        print(f"start {group}: {' '.join(steps)}", flush=True)
    # The copy keeps its own build folder, so a second run redoes only the stages whose inputs changed.
    sync = subprocess.run(["rsync", "-a", "--delete", "--exclude", "/build", "--exclude", "/.git", f"{ROOT}/",
                           f"{copy}/"], capture_output=True, text=True)
    for step in steps:
        log = LOGS / f"{step}.log"
        if sync.returncode != 0:
            log.write_text(f"the copy of the sources in {copy} failed:\n{sync.stdout}{sync.stderr}")
            finish(group, step, "fail", 0, 0)
            continue
        start = time.monotonic()
        with open(log, "w") as out:
            process = subprocess.Popen(["make", "--no-print-directory", step], cwd=copy, stdout=out,
                                       stderr=subprocess.STDOUT)
            _, status, usage = os.wait4(process.pid, 0)
            process.returncode = os.waitstatus_to_exitcode(status)
        cpu = usage.ru_utime + usage.ru_stime
        finish(group, step, "pass" if process.returncode == 0 else "fail", time.monotonic() - start, cpu)


def main():
    steps = sys.argv[1:]
    plan = [(group, [step for step in members if step in steps]) for group, members in GROUPS.items()]
    plan = [(group, members) for group, members in plan if members]
    grouped = {step for _, members in plan for step in members}
    for step in steps:
        if step not in grouped:
            print(f"note: {step} is in no group of .ci/steps.py, so it runs alone")
            plan.append((step, [step]))

    LOGS.mkdir(parents=True, exist_ok=True)
    link_neighbours({group for group, _ in plan} | {LOGS.name})
    print(f"{len(plan)} groups, {JOBS} at a time, in copies of the sources under {CI.relative_to(ROOT)}", flush=True)
    start = time.monotonic()
    with ThreadPoolExecutor(JOBS) as pool:
        futures = {group: pool.submit(run_group, group, members) for group, members in plan}
        for group, future in futures.items():
            try:
                future.result()
            except OSError as error:
                print(f"group {group} stopped: {error}", flush=True)

    # SUMMARY
    print(f"CI took {clock(time.monotonic() - start)}")
    for step in steps:
        status, wall, cpu, group = results.get(step, ("fail", 0, 0, "not run"))
        print(f"{status}  {step:20} {clock(wall):>6}  cpu {clock(cpu):>6}  {group}")
    failed = sum(results.get(step, ("fail",))[0] == "fail" for step in steps)
    print(f"{len(steps) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
