==============================================================================
r33: release 1.3, the pin swap after the ECO and the release bars
==============================================================================

Run r33 goes on from run r32's ECO database in the same clone. The
pin-swap stage of commit aad7460 (r32_signoff.rst) ran first as ``make
eco-swap THREADS=14``, with its two files copied into the clone before
they were committed, and the clone was then fast-forwarded to commit
aad7460, whose files are the same. ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` started at 18:25 UTC on 2026-12-23, found every
stage up to the swap up to date and began at the final stage. Its sign-off ended at 18:48 with ``SIGNOFF PASS
bpm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (r33_release/signoff.txt). The record is not judged in a
run that writes it; it was committed as commit 5de3719. In the same clone
at that commit, ``signoff run signoff/bpm_tile.toml --release --out
build/release -j 14`` started at 18:52 and ended at 19:06 with
``SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (r33_release/release.txt). Commit 5de3719 is release
1.3. Of the project's own 26 steps, 25 passed and net_rc failed, as in
every run since r23, so the tile is not signed off by the project's own
definition.

The pin swap
============

``flow/eco_swap.tcl`` read the two nets that run r32's ECO had left named
and swapped them between the B1 and B2 inputs of the AO22x1 where they
meet (r33_release/eco.txt):

::

  5_4_eco_swap: u_pool_manager/_44258_ (AO22x1_ASAP7_75t_R) swaps B1 and B2: u_pool_manager/_11949_ and u_pool_manager/net9481
  5_4_eco_swap: detailed route took 1 min 31 s
  5_4_eco_swap: the route left violations on 0 nets:
  eco_check: 6 windows checked
  eco_swap: 0 markers of the rule check name a swapped net

Sign-off's routing check then passed, 6 of 6, with no router violation,
and equivalence passed on the final netlist. The slack of the final
database did not move.

Results
=======

Worst slack in sign-off's reports (ps; the SRAM paths are estimates, since
the SRAM views are typical only; r33_release/worst_paths.txt):

::

  func SS   setup  +22.6   ccw_in_flit[84]           hold +10.1
  func TT   setup +148.1                             hold +10.7
  func FF   setup +214.4                             hold  +3.8 (pool cache entry to u_pool_ram1 wd_in[4])
  outputs   setup +205.5 at SS (cw_out_flit[15])

.. list-table:: Run r33 against release 1.2 (run r31)
   :header-rows: 1

   * - Figure
     - Run r31
     - Run r33
   * - Setup, SS (ps)
     - +24.0
     - +22.6
   * - Hold, FF (ps)
     - +2.4
     - +3.8
   * - Cells after synthesis
     - 76,644
     - 76,682
   * - Cells of the final layout
     - 80,839
     - 81,425
   * - Cell area (um2)
     - 12,762
     - 12,834
   * - Wire length (um)
     - 778,620
     - 796,505
   * - Clock slew, TT (ps)
     - 45.8
     - 42.7
   * - Port registers against the mean, SS (ps)
     - 25.8
     - 26.5
   * - Power at TT (mW, estimate)
     - 70.34
     - 70.85
   * - IR drop (estimate)
     - 1.68%
     - 1.66%
   * - Detailed route
     - 57 min 06 s, 14 threads
     - 1 h 28 min 50 s, 10 threads (run r32)

Slew stayed within 0.32 ns (worst 0.281 ns at SS), the SLVT share is 18.4%
of 81,425 cells, and utilization is 53.5%. All 16 scan chains shift their
pattern through the final netlist (15,397 flops). Mutants 28 of 30 and 20
of 20, coverage 600 of 600 lines and 249 of 250 branches; the branch not
taken is the hold limit at its top.

Stage margins passed (r33_release/margins.txt). Flat timing of two stops
passed: hold at FF inside each tile +3.7 ps against +3.6 ps alone, and
the ring links at least +54.1 ps of hold at FF (r33_release/flat_timing.txt).
The timing models read the ring link hold at most 0.0 ps above flat timing
at FF and 0.4 ps below it at SS, and setup at most 2.6 ps above at FF and
5.9 ps at SS (r33_release/model_timing.txt). The slow late model leaves
48.1 ps on the ring inputs.

net_rc failed over 14,855 nets: placement 10.2% at the median and 28.4% at
the 90th percentile, global route 9.3% and 29.3%, against 5% and 15%
(r33_release/net_rc.txt). The best bound of ``make net-rc-bounds``, the
routed lengths with the term for the guides beside each net, reads 5.0%
and 15.9%, and the global route with that term 6.4% and 20.0%
(r33_release/net_rc_bounds.txt, whose first line names the clone's folder).

The layout (r33_release/final.jpg) keeps the floorplan of the earlier
releases.
