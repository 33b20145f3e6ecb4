--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -58,6 +58,9 @@
 set_false_path -hold -from [get_cells u_regfront.req_held*] -to [get_cells u_regs.u_req_sync.stage1_q*]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regfront.write_held* u_regfront.addr_held* u_regfront.wdata_held*}] -to [get_cells {u_regs.write_core* u_regs.addr_core* u_regs.wdata_core*}]
 set_false_path -hold -from [get_cells {u_regfront.write_held* u_regfront.addr_held* u_regfront.wdata_held*}] -to [get_cells {u_regs.write_core* u_regs.addr_core* u_regs.wdata_core*}]
+# The answer flags of FRAMING and EVENTS[8] decode the held bus on the same edge as addr_core.
+set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regfront.write_held* u_regfront.addr_held*}] -to [get_cells {u_regs.framing_answer* u_regs.events_answer*}]
+set_false_path -hold -from [get_cells {u_regfront.write_held* u_regfront.addr_held*}] -to [get_cells {u_regs.framing_answer* u_regs.events_answer*}]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.ack_core*] -to [get_cells u_regfront.u_ack_sync.stage1_q*]
 set_false_path -hold -from [get_cells u_regs.ack_core*] -to [get_cells u_regfront.u_ack_sync.stage1_q*]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.rdata_core*] -to [get_cells u_regfront.reg_rdata*]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -50,6 +50,9 @@
 set_false_path -hold -from [get_cells u_regfront.req_held*] -to [get_cells u_regs.u_req_sync.stage1_q*]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regfront.write_held* u_regfront.addr_held* u_regfront.wdata_held*}] -to [get_cells {u_regs.write_core* u_regs.addr_core* u_regs.wdata_core*}]
 set_false_path -hold -from [get_cells {u_regfront.write_held* u_regfront.addr_held* u_regfront.wdata_held*}] -to [get_cells {u_regs.write_core* u_regs.addr_core* u_regs.wdata_core*}]
+# The answer flags of FRAMING and EVENTS[8] decode the held bus on the same edge as addr_core.
+set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_regfront.write_held* u_regfront.addr_held*}] -to [get_cells {u_regs.framing_answer* u_regs.events_answer*}]
+set_false_path -hold -from [get_cells {u_regfront.write_held* u_regfront.addr_held*}] -to [get_cells {u_regs.framing_answer* u_regs.events_answer*}]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.ack_core*] -to [get_cells u_regfront.u_ack_sync.stage1_q*]
 set_false_path -hold -from [get_cells u_regs.ack_core*] -to [get_cells u_regfront.u_ack_sync.stage1_q*]
 set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.rdata_core*] -to [get_cells u_regfront.reg_rdata*]
