# Surviving mutants

The draw on the power release's RTL (sign-off's mutants check on commit 3eab9f5) caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Its three survivors are the first, second and
fourth rows of the table below, each proved by scripts/prove_survivors.sh. The third row survived
earlier draws.


Each survivor was rebuilt in a copy of the RTL, where it passed the nine bench runs of that time with
output identical to the real design's in every cycle. The reason that no port sees it was then
established as the last column says.

| mutant | why no port sees it | established by |
|---|---|---|
| u_norm.refine_negative_y inverted (its hold path feeds back the inverted value) | The bit is loaded at collect_done and used at refine step 6. Exactly five pipe_clk edges lie between, so it flips five times and the inversion at the use gives back the loaded value. | k-induction proof at depth 30 on bcr_norm with free inputs (scripts/prove_survivors.sh), which fails on a model without the extra inversion |
| u_accum.handover_valid without reset | Its input is cleared by the core reset, which lasts until the second rising clk edge after rst_n rises, so the register loads 0 before the core leaves reset. Only a reset with no clk edge, which the test-mode bypass of the synchronizer allows, could show it. | k-induction proof at depth 20 on bcr_accum with free inputs and SRAM data, the core reset taken from bcr_reset_sync in mode func and rst_n free in every solver step (scripts/prove_survivors.sh): a copy of the register without reset, starting at any value, equals the real one from the first rising clk edge inside each core reset on. With the synchronizer bypassed as in test mode, the check fails. That the norm, whose registers are in reset at that edge, loads nothing from the stale value that is read later rests on reading the RTL. A simulation that asserts the core reset while handover_valid is 1 gave the same 16,634 beats as the real design. |
| the tracker's readiness after band 1 stuck at 1 | Band 1 steps early only at beat 0 of a line, or at beat 2 when its shift is +1 in tile 0, and then by one rotation of three cycles. A fetch lands three cycles after it is issued, stalls hold the step at least as long as the landing, band 1's first word is fetched at most one rotation after band 3's, and band 1 fetches one phase per rotation, so the needed word has landed by the edge that starts the early step. An early step makes no beat later, so every beat still leaves at its slot. | simulation and a hand argument over the RTL, no proof. The nine bench runs give identical output in every cycle (115 early steps, 105 at beat 0 and 10 at beat 2, by a readiness monitor in copies of the RTL). A probe outside the repository drove 27.5 million cycles of cases with random and aimed input gaps, 94.7 million with free shift tables that bias band 1 to +1, and 593 million on the tracker alone with random read refusals, held beats, late line starts and resets: no output differed, no beat was late, and no early step missed its word (the smallest margin was 0 cycles). A bounded formal run on the tracker with the fit's answer time (proved on bcr_fit) found the beat-2 case, and k-induction fails on unreachable states of the fetch and shift counters. The argument also takes the fit's clamp of 32 between neighbouring columns from the RTL, and the cap of about three ring stalls at a line start from counting and measurement. |
| u_fit's case match of blend step 0 inverted for weight_sum | weight_sum is read only in step 4, and the three weights cannot change during the blend, so the value loaded in step 3 equals the one of step 0. | k-induction proof at depth 80 on bcr_fit with free inputs and SRAM data, with undefined out-of-range reads set to 0 as a netlist fixes them (scripts/prove_survivors.sh). The bounded run from reset was undecided after 10 minutes. |

The SRAM access measure of the power release left two more survivors (sign-off mutants on a005f37,
26 of 30 and 18 of 20 caught): u_ring_1's third macro enable stuck at 1 (rtl/bcr_sram_1024x64.sv) and
the tracker's lane term of next_use stuck at 1 (rtl/bcr_tracker.sv), which makes rd_use equal to
rd_req. Both only enable a macro in cycles whose read no beat takes, so no port shows them. The
used-access check fails both, and tests/faults/fetch_row_enables.patch keeps the second as a fault.

Earlier draws left a sign bit held for exactly the cycles it flips (the class of the first row, and
the same proof passes for refine_negative_x), stage-valid registers reloaded at every reset edge (the
class of the second) and a read enable whose extra read is never used. That last mutant was not
kept and was not rebuilt.

