The hold stage's routing rounds, and the partitions on the committed flow
=========================================================================

This record follows the partitions' flow from the stop recorded in runs/partition_rebuild14.rst:
slc_tag's hold stage stopped on a pin without an access point (DRT-1231) at two of the tracker's
registers, and its retry in the same session left 17 router violations (route-15). Figures are at
SS unless a corner is named; each names its run.

Probes on route-15's slc_tag database
-------------------------------------

route-15's hold stage ran its second routing round in the session whose first round had stopped on
DRT-1231. That round reported 17 violations from its first 10% on, the count at which round 1 had
stopped, and ended with 17: it started from the router's unfinished state, not from the database.

- hold-tag-16a: the hold stage's edits and incremental global route, written to a database (the
  same four delay cells), then a new OpenROAD session that read it, removed the wires of the two
  named pins' nets (a_id[4] and net1598) and ran the detailed router (6 threads): 49 violations
  after the first pass, none after the fourth. No DRT-1231.
- hold-tag-16b: the same, with every one of the 32,029 signal and clock wires removed: 11,143
  violations after the first pass and 1,945 after the second; stopped there, since hold-tag-16a had
  answered the question.
- hold-tag-16c: the hold stage of commit aea8a68, which runs each routing round in a session of its
  own (flow/hold_route.tcl), on route-15's database (7 threads): round 1 stopped on DRT-1231 at
  the same two pins, round 2 with their nets' wires removed routed clean; setup +8.1 ps at SS and
  hold +7.9 ps at FF after extraction, no pin over the slew limit.

The two pins lie in one column: both registers are SDFHx1 cells at x = 23.652 um (rows at y = 47.52
and 54.54 um), and each pin's access point is the same one of its cell. In route-14 and route-16 the
first round stopped at u_tracker.g_entry[4].entry_id[4] again. Why the router's second pass finds
no access point there, while its first pass routed those pins, has not been read.

route-16: the partitions on the committed flow
----------------------------------------------

`make -j2 flow-eco-slc_tag flow-eco-slc_bank FLOW_THREADS=7` from the clock-tree databases of
route-14 (their stamps current), from 06:45, then `make flow-final-LEVEL flow-abstract-LEVEL
FLOW_THREADS=7` for each level on the hold stage of commit aea8a68 (slc_tag) and 36ea7d3 (both).

The global route stage does not always repeat on one thread either. slc_tag's route-16 printed the
same lines as grt-tag-s1a (route-15's global route) up to the first setup repair after the leaf
balancing, where it found 1,264 endpoints with setup violations against 1,262, and ended at -1.2 ps
against -6.3 ps. grt-tag-16a and grt-tag-16b ran the same stage from the same clock-tree database
side by side with address-space randomization off (`setarch x86_64 -R`): they agreed with each other
line for line (-0.8 ps), and parted from route-16 at its first repair iteration. grt-tag-s1a and
grt-tag-s1b had also agreed with each other, with randomization on. What makes a one-thread run
part has not been found; address-dependent ordering is a guess that these four runs neither prove
nor rule out.

slc_tag
~~~~~~~

- The global route ended without congestion; the detailed route left no violation; the threshold
  ECO swapped 31 cells to SLVT.
- Hold stage (commit aea8a68): four delay cells; round 1 stopped on DRT-1231 at
  u_tracker.g_entry[4].entry_id[4], pin D; round 2, with the wires of a_id[4] removed, routed
  clean: setup +8.0 ps, no pin over the slew limit.
- Final: setup +8.0 ps at SS, hold +13.4 ps at SS and +9.1 ps at FF.
- signoff-tag-16, `signoff run signoff/slc_tag.toml -j 6`: SIGNOFF PASS, 28 checks passed: setup
  +8.0 ps, hold +9.1 ps, 4,873.1 um2 of cells, 27.629 mW, 26,196 timed endpoints. The mutant draw
  left route-13's survivor (rtl/slc_tag_tracker.sv:367).
- route-16b: the hold stage and the stages after it again on commit 36ea7d3, whose hold stage is
  the committed one: the same two rounds (DRT-1231 at the same pin in round 1), the same figures,
  and signoff-tag-16b, SIGNOFF PASS with signoff-tag-16's figures.

slc_bank
~~~~~~~~

- The global route stage ended with congestion: its last route afresh left one gcell over capacity
  (vertical, 11 tracks used of 10, at x 67.26 to 67.83 um, y 19.38 to 19.95 um: the channel beside
  the bottom right-hand corner of u_sram_g0_k2, whose pins face it), the router dropped the
  non-default rule of clk_column_1 there, and it suggested a lower layer adjustment (18% for the
  stage's 25%). The stage allows congestion, and reads -123.2 ps after repair: a port buffer of
  cmd_data drives eight registers of the command queue over about 95 um with 818 ps of slew.
- The detailed route left no violation; the threshold ECO (87 cells to SLVT) took setup from
  -56.3 ps to +1.8 ps.
- Hold stage: 23 nets over 290 ps (14 buffers, 21 drivers sized up) and six delay cells; its
  incremental global route again finished with congestion. Round 1 held 5 violations from its tenth
  pass until it was stopped after its thirtieth: M4 spacing and end-of-line markers at the pin edge of
  u_sram_g0_k2 within 2.4 um of that corner (nets net1793, the input of a resized buffer, and
  _10469_) and one at u_sram_g1_k0 (net2051, a slew-repair net).
- hold-bank-16a: round 1's database routed again in a new session with the three named nets' wires
  removed: the same 5 violations from the tenth pass on (stopped in the sixteenth).
- hold-bank-16b: the same with the wires of the 180 signal nets named by the markers or within
  1.5 um of them removed (clock nets kept): u_sram_g1_k0's marker went, and 5 violations stood at
  the same corner of u_sram_g0_k2 on other nets (_06780_, net1845, _10465_, and against VDD and VSS)
  from the eighth pass, falling to 1 in the fourteenth; it was stopped in the sixteenth. Commit
  36ea7d3 makes this the hold stage's next round after a round that leaves violations
  (flow/hold_neighbours.py).
- hold-bank-16c: hold-bank-16b again, ended after 30 passes (`-droute_end_iter 30`): the same
  passes, 1 violation from the fourteenth pass to the end, M4 spacing between net1845 and
  u_sram_g0_k2 at (66.036, 20.832) um, in the same corner. The neighbourhood round cut the markers
  from 5 to 1 but did not clear them; whether a third round would has not been run.

- The hold stage of commit 36ea7d3 (route-16's slc_bank, 7 threads): the same edits, and a round 1
  that repeated the earlier one pass for pass (1,848, 389, 345 and 37 violations after the first
  four) and held 5 or 6 from its tenth pass on. Its later passes slowed: the 53rd alone ran 14
  minutes.
  It was stopped there, 90 minutes into the round, so the neighbourhood round never ran in the
  stage.

The markers sit where the global route already overflowed before the detailed route; the first
detailed route cleared them, and a hold stage that reroutes nets through that corner does not.
`make signoff` therefore stops in slc_bank's hold stage on route-16's layout.

grt-bank-16a ran slc_bank's global route stage on one thread from route-16's clock-tree database
with the layer adjustment that the router's warning suggested, 18% on M2 to M5 in place of 25% (a
copy of the stage outside the repository). It ended without congestion (no GRT-0115 warning, no
dropped non-default rule), and its repair read -7.4 ps at SS and +7.6 ps of hold at FF, against
-123.2 ps and -15.6 ps in route-16 at 25%. It was not taken further.

The next steps are a global route without overflow at that corner, which grt-bank-16a points to,
and a bound on a hold round's passes, so that a round that stalls hands over to the next one
instead of running its 64 passes. A change to the global route stage rebuilds both partitions from
their global route.
