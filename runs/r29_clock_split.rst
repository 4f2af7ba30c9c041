==============================================================================
r28 and r29: the ECO's clock pin split, which moved no pin
==============================================================================

Run r28 was ``make signoff THREADS=14`` in a fresh clone of commit 87b54d7
beside the project's checkout, started at 20:30 UTC on 2026-12-22. It
reproduced run r27 through the detailed route (22,569 violations in the
router's first iteration) and was ended in its ECO when the machine
stopped; its build folder went with the machine, and nothing of it is used
here.

Run r29 is ``make signoff THREADS=14`` in a fresh clone of commit 657cd7b
(the flow of commit 87b54d7 and the record of run r27), beside the
project's checkout, with an empty build folder. It started at 22:18 UTC on
2026-12-22 and ended at 00:24 on 2026-12-23 with ``SIGNOFF FAIL bpm_tile
(not signed off): 28 passed; failed: clocks`` (r29_clock_split/signoff.txt).

What happened
=============

Every stage up to the ECO gave run r27's figures again: 76,644 cells after
synthesis, placement +72.8 ps, the clock stage +38.0 ps of setup and +9.8
ps of hold at FF with 1,688 + 41 hold buffers, global route +10.1 / -23.2
ps, 22,569 violations in the router's first iteration, a detailed route of
52 minutes 22 seconds, and the routed database at -3.8 / -33.8 ps on the
flow's extraction (r29_clock_split/stage_slack.csv).

The ECO of commit 87b54d7 found the same five clock pins of
``clknet_leaf_186_core_clk_regs`` above 54 ps at SS and printed that it gave
them to ``eco_clock_buffer_0``, but it moved none of them
(r29_clock_split/eco.txt). It named the pins to ``get_pins`` by their
database names, which hold escaped brackets (``gen_class\[0\]``);
``get_pins`` found none of them (STA-0363, five times), and
``insert_buffer`` received no load and did nothing but warn (RSZ-3015).
The rest of the ECO was run r27's again: 10 slew buffers, 1 setup move, 400
hold buffers, 821 nets routed, two further rounds after its rule check, and
+24.3 / +2.4 ps after it. Sign-off read the same 72.934 ps at TT on the
same five pins as in run r27.

Fix
===

Commit cf587fd hands ``insert_buffer`` the timing pins that the slew query
returned, not names, and checks afterwards that every pin is on the new
net, stopping the ECO with an error if one is not. The clock stage's split
of far leaf sinks (``flow/clock.tcl``) named its pins the same way and
gets the same change and check; it found no far sink in runs r27 and r29,
so it had not acted there.

On run r29's routed database (``5_3_fillcell.odb`` with the ECO's input
SPEF, one OpenROAD session at SS, the ECO's split code read from the
committed ``flow/eco_repair.tcl``), the five pins moved to the new buffer's
net and read 15.9 ps of slew at SS on placement estimates for that net.
The same session with the pins named as in commit 87b54d7 stopped on the
new check: ``eco_repair: u_ring_stop/u_ccw.drop_bad_type\[1\]$_SDFF_PP0_/CLK
is still on clknet_leaf_186_core_clk_regs after insert_buffer``.

The project's own checks of run r29: 22 passed, net_rc (the open item of
runs r23 to r27: global route 9.6% at the median and 31.1% at the 90th
percentile) and the sign-off step failed. Flat timing, the views, the
stage margins (global route +10.1 against sign-off +25.2), the scan shift,
the four-state reset and the SLVT share (21.4% of 80,840 cells) passed.

Left unchecked: the release bars, since sign-off failed; the deck's other
299 windows; a violation between two nets that the ECO held.
