Clean rebuild on a new machine, the hub's stations packed, and a corridor share for the top's route
==================================================================================================

This record follows the session that started on a new machine with an empty build folder: every
level was rebuilt from the committed files through `make`, the partitions through their whole
sign-off runs, and the top up to its global route. Figures are at SS unless a corner is named; each
names its run.

The partitions rebuilt (route-13c)
----------------------------------

`make flow-final-slc_bank flow-abstract-slc_bank` and the same for slc_tag ran side by side with
seven threads each (commit f4ccec0, whose partition stages are those of route-13) and took 1 hour
53 minutes from synthesis to the last abstract. Each whole sign-off run (`signoff run
signoff/LEVEL.toml -j 3 --out build/signoff_full/LEVEL`, not recorded, since route-13's runs are
recorded and these repeat them) passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slack (ps)
     - Hold slack (ps)
     - Cell area (um2)
     - Power (mW)
     - Timed endpoints
     - Run time (s)
   * - slc_bank
     - SIGNOFF PASS (28 checks)
     - +14.8
     - +8.8
     - 2,948.1
     - 53.874
     - 17,320
     - 1,802
   * - slc_tag
     - SIGNOFF PASS (28 checks)
     - +11.1
     - +8.2
     - 4,877
     - 27.627
     - 26,196
     - 2,197

These are route-13's figures to the last digit: the partitions' flow repeats itself on a new
machine. `make check-scan-slc_bank check-scan-slc_tag` on the new netlists: all chains flush (4 of
835 or 836 flops in slc_bank, 6 of 964 in slc_tag). `make check-reset check-reset-bad` on the new
top netlist: no control output unknown after reset, and the check fails as it must with one valid
register's reset removed (6 outputs unknown).

The hub's stations packed (commit 89962fc)
-----------------------------------------

The top's rtl check in signoff-top-1 could not read the top's RTL. Yosys's read_slang without
--no-implicit-memories (the flow's synthesis passes that flag, the check's read does not) followed
by proc and memory leaves two memory cells, u_hub.out_q and u_hub.spare_q: unpacked arrays of
station_t, each element written in its own always_ff under its own gated clock, so that each array
became one memory with four write ports on four clocks, which the memory pass does not map. As
packed arrays (station_t [3:0]) the same read, proc and memory leave no memory cell at all (the
write queue's order_q, the snoop queue and the owed tables are mapped to flops by the memory pass).
The logic is the same; the top's bench passes unchanged (`signoff run signoff/slc.toml --only
lock,design,bench`, 114 s for the bench). The rtl check itself needs the top's final database and
was not run this session.

The corridor share, tried at the global route and not used
----------------------------------------------------------

route-top-m7h left 6,080 of its 6,612 violations in the bus corridor's east end (runs/top_route8.rst),
where every net to u_bank3 and to u_bank2's east half runs between u_tag and the banks. u_tag is
routed up to M5 only, so M6 over it should take horizontal wires. Commit 89962fc added
flow/corridor_top.tcl, which lowers the global route's capacity in the corridor from 10 um west
of u_tag's west edge to the die's east edge (x = 278.77 to 433.94 um, y = 98.28 to 113.40 um) by
the shares that the settings give, after each layer's own share. The global route and hold stages
apply it. The same commit removed the global route stage's route of every net afresh after its
repairs, since the hold stage reads the repaired database with its incremental routes.

The stage's first route on cts-top-9's tree with shares of 0.5, 0.3 and 0.4 on M2, M3 and M4
(grt-top-9), and two routes of the same tree beside it, grt-ab-none and grt-ab-mild (the stage's
script up to its first route, three threads each; these trial scripts are not part of the flow):

.. list-table::
   :header-rows: 1

   * - Corridor share (M2, M3, M4)
     - Overflow after the first route
     - M6
     - M2
     - M4
     - M3
   * - none (grt-ab-none)
     - 104
     - 56
     - 19
     - 24
     - 1
   * - 0.25, 0.15, 0.2 (grt-ab-mild)
     - 308
     - 183
     - 36
     - 45
     - 27
   * - 0.5, 0.3, 0.4 (grt-top-9)
     - 451
     - 323
     - 42
     - 53
     - 10

With a share the overflow moves to M6 at u_tag's west edge (x = 288 to 300 um, gcells with a
capacity of 4), where every horizontal run into the corridor's east end or over u_tag crosses
that edge. The cut across u_tag's west edge is short of tracks, not only the corridor. The
router's report also gave M3 a resource of about 17.5 million with a share on M3, against 1.4
million without, so its region adjustment of a vertical layer is not to be trusted. grt-top-9 went
on through its clock balance and slew repair and read -354.2 ps at SS (TNS -277.3 ns) before its
setup repair, against -285.0 ps (TNS -115.1 ns) in grt-top-m7b; it was stopped there.

The share is therefore not used: the settings name none (the procedure then does nothing), and the
top's stages are rebuilt from the floorplan, since the settings file is an input of each. Remedies
that remain for the corridor: more tracks across u_tag's west edge (M6 over the banks for the runs
to u_bank3, or the banks' pins spread along their south edge), or a wider corridor.

The top rebuilt up to its clock tree
------------------------------------

`make flow-hold-slc FLOW_THREADS=8` (commit 89962fc) started at 03:45, once both partitions' views
were written. The stages up to the clock tree do not read the corridor share, so their figures
stand for the flow without it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - Hold WNS (ps), SS / FF
     - Minutes
   * - synth-top-9
     - synthesis (55,108 cells)
     - ``-``
     - ``-``
     - ``-``
     - 1
   * - place-top-9
     - placement (1,183 link port buffers moved to their registers; own utilization 26.3%)
     - -1.3
     - -2.7
     - ``-``
     - 52 (floorplan to placement)
   * - cts-top-9
     - clock tree, before repair
     - -327.6
     - -136,380.6
     - -84.9 / -60.1
     - ``-``
   * - cts-top-9
     - clock tree, repaired (3,111 setup endpoints, then 10,721 hold endpoints)
     - -29.3
     - -2,218.7
     - +18.4 / +7.6
     - 103

What is left for the next run
-----------------------------

The top's stages restart from the floorplan on the commit without the share (14 threads). The
route, the ECO, the final stage and the top's sign-off run, the rtl check on the packed stations,
and the flat timing, boundary skew and bus plan scripts on the top's sign-off output all wait for
it. The held fab_s_in wires were traced on place-top-9: the port pins stand on the north edge
over u_bank2 (y = 309.89 um) and their buffers stand at their registers in the link fence, 222 to
297 um south (fab_s_in[263]: 42.0 fF of wire on the placement estimate, 444 ps of slew at its
buffer's input; fab_s_in[0]: 638 ps). Putting the first link stage's registers and buffers in the
fence's north rows would shorten the longest of those wires by about 75 um; that is not yet tried.
