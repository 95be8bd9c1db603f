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
