First mutant run
================

The first trial of the CI script (commit 85c03ff) failed in the mutant check before any mutant was
drawn, because the bench did not pass on the RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of slc_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL edge 8534 test workload: memory write of line 000010001 data
    de96afe575a9a6297d640d2e14287cd5..., expected de96afe575a9a6297d640d2e8012dee2...

Cause. The write queue kept each line's snoop mask with a variable part-select on the left of an
assignment (``snoop_mask_q[l][BEAT_DWORDS*snp_beat_q +: BEAT_DWORDS]``). Yosys writes that as a
select with a negative base, which the standard defines as partly unknown and which Verilator 5.046
evaluates as if the base were zero. Beat 1's snoop strobes were lost, and the victim's beat 1 then
overwrote three snooped dwords. The RTL itself was right, and so were the per-dword clock gates and
the merge.

Fix. The two halves of the mask are written by two plain assignments under the beat select. The
function, the latency and the write interval are unchanged.

After the fix, ``signoff run signoff/slc.toml --only bench,mutants`` passed both bars, with 9
survivors of the drawn mutants and 19 set aside by the runner's own rules. All 18 unmutated runs
printed BENCH PASS.

Better tests for the survivors (commit b78c863) then caught seven of the nine: a write-back dropped
after an overlapping I/O write, fills in the last four tracker entries, a snoop held behind a queued
CPU read, the write buffer filled to its 32 slots, the CPU read limit, and 32 read hits taken one a
cycle. ``--only bench,mutants,coverage`` then gave 30 of 30 overall and 18 of 20 in control logic,
100% of lines and 99.8% of branches.

Two survivors remain, and neither can change a port in any cycle, by this reasoning (their proofs
did not finish within the runner's minute):

* slc_bank.sv line 137, land_group of bank 3: the register feeds only the line read in the cycle
  after an access, and on the edge that closes such a cycle it loads the head's group whether or
  not the mutant is on.
* slc_tag_tracker.sv line 451, the TC_SNPWR match: it clears the snoop-write step only when an
  entry is picked for another step, and the fixed step order picks the snoop write first whenever
  it is pending.

The one branch not reached is the else of ``snw_send`` in slc_hub.sv (snoop data waiting because a
bank queue filled between grant and send). It is thought reachable and is not excluded.

At commit 6cd0840, after the hub's timing changes and two more cases (every entry of the CPU read
table held before a snoop of its line; the last write-buffer slot taken from the CPU port),
``--only lock,design,bench,mutants,coverage`` gave 28 of 30 overall (93.3%) and 18 of 20 in control
logic (90%), 100% of lines and 99.8% of branches (the else at slc_hub.sv line 915 is not reached).
The survivors are the two above, the hub's snoop-conflict term for one table entry (it delays a
snoop by one edge after the blocking response leaves, which no rule of the specification bounds),
the write queue's two-free-lines flag, and a clock gate's scan pin stuck at 0, which shows only in
shift mode; the runner could not set it aside because its prover cannot model the design.
