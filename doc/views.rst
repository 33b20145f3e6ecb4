Hand-off views
==============

The chip top sees the block through the views below. ``make views`` writes them into ``build/rxeq/views/`` from the routed
layout and then checks them (``make views-check`` repeats the checks alone). ``make handoff`` runs the whole sign-off from an
empty build folder first, so that the views come from the layout that was signed off. Every view comes from copies of the routed
database, DEF and GDS taken at the start, so a new layout run cannot mix two layouts into one set.

Views
-----

================  ============================  ======================================================================
View              File                          How it is made
================  ============================  ======================================================================
Layout            ``rxeq.gds``                  Copy of the routed GDS
Abstract          ``rxeq.lef``                  ``write_abstract_lef -bloat_occupied_layers`` with the obstructions
                                                rewritten as the L (see below)
Netlist           ``rxeq.v``                    ``write_verilog`` of the routed database, without fill, decap and tap
                                                cells
Timing models     ``rxeq_SS.lib``,              ``write_timing_model``, one session for each corner
                  ``rxeq_FF.lib``,
                  ``rxeq_TT.lib``
Parasitics        ``rxeq_SS.spef``,             ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, in
                  ``rxeq_FF.spef``,             the same session as the corner's model
                  ``rxeq_TT.spef``
Constraints       ``func.sdc``, ``shift.sdc``   Copies of the two modes' constraints
================  ============================  ======================================================================

For release 1.1, ``make framing-views`` writes the same views of the ECO layout into ``build/framing/views/`` with the same
scripts, the constraints being those of the patched copy, and runs the same checks on them (``eco/framing_views.mk``). The bad
copies that show each check failing are made for release 1.0 only; the check scripts are the same.

For release 1.2, ``make grade-views`` runs release 1.0's view rules in the grade's copy, so the views of the grade's layout
are written into ``build/grade/src/build/rxeq/views/`` from the grade's constraints (clk_core at 909 ps), and the bad copies
are made from them and fail as for 1.0. All passed in the grade's release run (``runs/grade-signoff.rst``).

The scripts are ``flow/views.tcl`` (run by the router on the database), ``flow/check_abstract.tcl`` (openroad) and
``flow/check_timing_views.tcl`` (sta), with the rules in ``flow/views.mk``.

Abstract
--------

The macro is the 197.64 x 131.76 um bounding box of the L. The notch, from (98.82, 65.88) to the northeast corner, belongs to
the top, so its blockage and obstructions are removed from the copy of the database before the abstract is written. We then
replace the writer's whole-die obstructions with two rectangles covering the L, on these layers:

- OVERLAP, which gives the top the block's outline;
- M1 to M7, the signal layers;
- M8, because it carries the block's own supply mesh.

M9 has no obstruction. It holds only the VDD and VSS pins, which are the block's M9 straps (1.6 um wide, 21.6 um pitch). Signal
pins stay on their own layers. The pins on the notch's edges end two tracks inside the L, so on each such pin's layer the
obstruction leaves a channel as wide as the pin from its end to the notch (51 channels: the sample pins on M4 and clk_core on
M5). The obstruction is cut into rectangles around them. The register, reset and scan ports on the west edge and the sample ports on the notch edge are on
M4, and the decision ports on the south edge and clk_core at the notch corner are on M5.

The ASAP7 technology LEF has its OVERLAP layer commented out. openroad 26Q2 then drops every obstruction of the macro with only a
warning (ODB-0176), so the layer must exist before the abstract is read. The check creates it with
``odb::dbTechLayer_create $tech OVERLAP OVERLAP``.

Timing models
-------------

Each model is written in a session that has only its own corner's libraries loaded. With several corners loaded, the fast model
would get the slow clock-to-output. The constraints are the flow's (``constraints/flow.sdc`` over ``func.sdc``) with the
``set_driving_cell`` line removed, because the model would otherwise count the clock port's driver into every arc. scan_en is
free in these constraints, so the scan ports keep their arcs. With functional-mode case analysis, scan_en and the scan inputs
would have none. Port delays do not enter the model.

Three effects of this choice must be known at the top:

- The block's 5% OCV derates (10% on the SRAMs) are in the input setup and hold checks, the minimum period and the pulse
  widths, but not in the clock-to-output arcs, the ``scan_en`` to ``scan_out`` arcs or the clock tree paths. The top therefore
  applies its cell-delay derate to the model as to any cell, and no check derate (see Read from the files).
- The router's model writer leaves out exceptions with ``-to`` or ``-through``. The only one at a port,
  ``set_false_path -from scan_en -to scan_out[7]``, is therefore kept as an arc from scan_en to scan_out[7]. This makes the model
  pessimistic, never optimistic.
- The insertion delays in the model start at the ``clk_core`` pin with no driver in front of it, whereas the trunk report and
  sign-off count from the specification's ``BUFx4`` port driver. The driver adds 32 to 46 ps at SS to the clock latency.

The ASAP7 rules contain one extraction model, so the three SPEF files carry the same resistance and capacitance.

Port-named inner net
--------------------

Port buffering left an inner net named ``scan_out[0]`` that is not the port's net (that is ``scan_out_buffered_0``). The netlist
writer renames it, but the SPEF writer does not, and beside the netlist that name means the port. ``views.tcl`` therefore renames
every such net to ``net_<port>`` (here ``net_scan_out_0_``) in each session, before the netlist or the SPEF is written.

What the views leave out or rest on
-----------------------------------

==============  =====================================================================================================
View            Leaves out or rests on
==============  =====================================================================================================
GDS             The three SRAM cells are empty, because the kit's fakeram macros have no layout. Sign-off's DRC and
                LVS took them as their LEF pins. The GDS also carries a die-area rectangle (235/0) over the whole
                bounding box and the notch's placement blockage as a rectangle on 31/0, which the kit's DRC deck does
                not read.
Abstract        No antenna data, since the kit has no antenna rules. The obstructions are the whole L on OVERLAP and
                M1 to M8 less the pin channels, so the top learns nothing of the block's free tracks.
Netlist         No supply pins and no fill, decap or tap cells. The seven SRAMs are instances of the fakeram macros.
Timing models   The SRAMs' timing views are typical only, and every corner's model uses them with a 10% derate. The
                SRAM clock pins set the latest rising clock tree path, and the worst internal path at SS runs from the
                kernel store's read data to its write data, so both figures are estimates. The models carry no power data.
                The block's power rests on the specification's macro powers and is an estimate too.
Gated clocks    The six regional clock gates are inside the models. Clock-to-output arcs run through them and count
                each gate as open. The enables' timing is internal and was signed off in the block (trunk report), so
                the models have no clock-gating check. At ``clk_core`` the models hold only the pulse width, the
                minimum period and the min and max clock tree paths.
Register port   The crossings between clk_reg and clk_core are bounded by ``set_max_delay`` with ``-to``, and their
crossings       hold checks are cut. These are register-to-register paths inside the block, so the models have no arc
                for them whichever way the writer treats the exceptions. What the models keep is the clk_reg side at
                the pins, setup and hold at ``reg_*`` inputs and clock-to-output at ``reg_ack`` and ``reg_rdata``.
Reset pins      Their exceptions have no ``-to`` and are kept, so ``rst_core_n`` and ``rst_reg_n`` have a setup arc on
                their own clock and no hold arc.
SPEF            One extraction model serves every corner. The three files of the closure run hold the same 49,262 nets
                with 66.15 pF in all. The 52 unused CON outputs of full adders have no load and no wire and are left
                out.
==============  =====================================================================================================

Read from the files
-------------------

The following was read from the views of the signoff-pass run (commit 1db28fa), beyond what the checks below test. The
closure run's views come from the same scripts, with one change in the abstract: the pin paths described under Abstract.

- LEF: ``CLASS BLOCK``, size 197.64 x 131.76 um, 168 signal pins, each one shape of 0.024 x 0.48 um on the layer and edge that
  Integration notes list. VDD and VSS have nine M9 shapes each, five over the full height and four in the east leg. The
  obstructions are two rectangles, (0, 0) to (197.64, 65.88) and (0, 65.88) to (98.82, 131.76), on OVERLAP and M1 to M8, and
  none on M9.
- Liberty, arcs per port at every corner: setup and hold at every data input against its clock, setup alone at the reset pins,
  clock-to-output at every output (an early and a late group), a combinational arc from ``scan_en`` to every ``scan_out``, and
  setup and hold at ``scan_en`` against both clocks. The minimum period of clk_core is 968.3 ps at SS and 665.5 ps at FF.
- Liberty, derates: a second SS model, written from the same database and SPEF with every derate set to 1.0, differs from the
  delivered one in the input checks, the minimum periods and the pulse widths alone. For example, the setup of ``smp_valid`` at
  the smallest slews is 1.5 ps with derates and -15.4 ps without, and that of ``scan_en`` against clk_core 526.5 ps and 485.6
  ps, while the clock-to-output of ``dec_valid`` is 410.2 ps in both. The clock tree paths (185.7 and 217.6 ps, rising, no slew)
  match the clk_core latency that sta gives without derates on the delivered netlist and SPEF (185.7 to 217.7 ps).
- Clock path of ``dec_valid``: in sta on the delivered netlist and SS SPEF it runs through ``u_gates.u_gate_east.u_icg``
  (its output 27.2 ps after the pin at SS), so the model's clock-to-output at ``dec_*`` includes the gate.
- Netlist against the flow's final netlist: the same 44,583 instance names (44,576 standard cells and seven SRAMs).
- SPEF against the trunk report: with the specification's port driver and derates, sta on the delivered netlist and SS SPEF
  gives a clk_core latency of 207.95 to 274.24 ps, where the trunk report gives 208.0 to 274.1 ps.

Checks
------

============================  ===================================================================================
Check                         What fails it
============================  ===================================================================================
GDS                           The copy differs from ``build/rxeq/final.gds``
Abstract (openroad)           Read with the kit's LEFs and the routed DEF. It fails on a size other than the die's,
                              on a port that is missing or has another direction, type or pin shape, on an extra
                              pin, on an OVERLAP or M1 to M8 obstruction that does not cover the L less the
                              straight paths from the pins inside the L to the nearest edge, or reaches into the
                              notch, on such a path that an obstruction blocks, on any other obstruction, and on a
                              supply shape off M9
Timing views (sta, a session  The corner's cell libraries, the netlist and the SPEF are read. It fails on a SPEF
for each corner)              that does not read or leaves a net with a load unannotated, on a model port missing or
                              with the wrong direction, and on a port without an arc (a check or delay on an input,
                              a delay on an output, the clock through the arcs that it clocks)
============================  ===================================================================================

``make views-check-bad`` gives each check a bad copy and passes only if all four fail: a LEF without the dec_valid pin, a LEF
whose M4 obstruction closes the pin channels, an SS model without dec_valid's arcs, and an SS SPEF cut off at 20 MB.

Run
---

``make views`` and ``make views-check-bad`` ran on the routed database of the signoff-closure run (commit 1006f6c), as the
last steps of ``make handoff``. All checks passed, and every bad copy failed its check:

.. code-block:: text

   PASS gds: a copy of the routed GDS
   PASS abstract: rxeq 197.640 x 131.760 um, 170 of 170 ports, 51 pins reached through open paths, outline and
        obstructions on M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP
   PASS SS: SPEF annotates every loaded net (52 without loads left out); rxeq_SS has all 168 ports with arcs (2 width,
        2 period, 2 {min clock tree path}, 2 {max clock tree path}, 118 {Reg Clk to Q}, 106 hold, 108 setup, 16 combinational)
   PASS FF: ... rxeq_FF has all 168 ports with arcs (...)
   PASS TT: ... rxeq_TT has all 168 ports with arcs (...)

   FAIL abstract: pin dec_valid missing
   FAIL abstract: pin smp_data[0] on M4 has no open path to the outline
   FAIL SS model has no arc at dec_valid
   FAIL SS SPEF does not read: ... syntax error

==================================================  ======  ======  ======
Model figure (smallest slew and load)               SS      TT      FF
==================================================  ======  ======  ======
clk_core max clock tree path, rising, ps            197.4   144.6   115.3
clk_core to dec_valid, rising, early / late, ps     326.3   228.6   173.9
                                                    347.8   242.6   183.8
clk_reg to reg_ack, rising, early / late, ps        213.3   143.5   104.4
                                                    226.5   151.7   109.9
==================================================  ======  ======  ======

Not checked:

- That the top's placer keeps out of the notch and that its router reaches the pins on the notch's edges, since no top exists
  yet.
- Timing of a top against these models compared with flat timing of the block.
- The GDS against the abstract's pins, beyond its being a copy of the layout that the DEF came from.
- The SPEF against an independent extraction. The comparison with the trunk report above uses the same extraction rules.
- The netlist view against the RTL. Sign-off compared the layout's netlist with the synthesized one and the RTL, with
  ``scan_en`` at 0, and some compare points against the RTL rest on random simulation rather than proof (316 of 20,937 in
  the closure run, 118 in the repeat at d070651; the count varies between runs). The view was
  compared with the flow's final netlist by instance names only.
