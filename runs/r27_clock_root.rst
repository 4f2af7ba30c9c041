==============================================================================
r27: clock root buffers and flat timing in a parent
==============================================================================

Run r27 is ``make signoff THREADS=14`` in a fresh clone of commit 907ad5e,
placed beside the project's own checkout, with an empty build folder. It
started at 18:22 UTC on 2026-12-22 and ended at 20:21 with ``SIGNOFF FAIL
bpm_tile (not signed off): 28 passed; failed: clocks``.

Cause and fix
=============

Timed flat inside a parent of two stops (``make flat-timing``,
specification 12.12), the views of release 1.0 (run r25) read hold at FF of
-1.9 ps inside each tile, on the pool SRAM write data, where the tile alone
reads +3.0 ps (r25_release/flat_timing.txt, run on those views after the
release). The tree builder had left two roots on each clock port's net, the
gated branches' and the plain registers', up to 120 um apart, so the skew
between them followed the driver and the wire at the pin. Commit 033df44
puts one buffer beside each clock pin, ahead of both roots, in the clock
stage (``flow/clock.tcl``), and adds the flat timing to ``make signoff``.

On run r27 the flat timing passed: hold at FF inside a tile +2.5 ps flat
against +2.4 ps alone, setup at SS +24.6 against +24.3, and the ring links
+45.8 ps of hold at FF and at least +715.9 ps of setup at SS
(r27_clock_root/flat_timing.txt).

Sign-off failed on one leaf clock net. Five register clock pins of
``clknet_leaf_186_core_clk_regs`` (ring buffer counters and selects of the
counterclockwise direction) read 72.9 ps at TT against the 60 ps limit
(r27_clock_root/signoff.txt, clock_slew.txt: 78.0 ps at SS). The net and its
13 sinks are placed exactly as in run r25, but the detailed route gave it
16.2 fF of wire instead of 11.3, and 20.3 ps of wire delay to the far pins
instead of 3.1 (the flow's extraction before and after the ECO, which did
not touch the net). The ECO repaired no clock slew. Commit 87b54d7 gives
every register clock pin above 54 ps at SS on the extracted wires a tree
buffer of its own at the centre of those pins, before the ECO's repair, so
that the route of the changed nets replaces the long branch.

Figures
=======

The table below compares run r27 with release 1.0 (ps unless named).

.. list-table:: Run r25 against run r27
   :header-rows: 1

   * - Figure
     - r25
     - r27
   * - Clock stage, setup SS / hold FF
     - +35.3 / +9.5
     - +38.0 / +9.8
   * - Clock stage hold buffers
     - 2,011 + 41
     - 1,688 + 41
   * - Global route, setup SS / hold FF
     - +24.1 / -28.2
     - +10.1 / -23.2
   * - Detailed route, iteration 0 / time
     - 23,014 / 45 min 56 s
     - 22,569 / 50 min 26 s
   * - Routed, setup SS / hold FF
     - +23.4 / -34.6
     - -3.8 / -33.8
   * - ECO buffers (hold, slew, setup)
     - 214, 7, 0
     - 400, 10, 1
   * - After the ECO, setup SS / hold FF
     - +23.4 / +3.0
     - +24.3 / +2.4
   * - Sign-off setup SS / hold FF
     - +21.7 / +3.2
     - +25.2 / +2.4
   * - Clock slew, sign-off TT
     - 43.5
     - 72.9 (5 pins over 60)
   * - Cells, cell area
     - 81,101, 12,788 um2
     - 80,840, 12,762 um2
   * - Power at TT, IR drop
     - 70.32 mW, 1.68%
     - 70.34 mW, 1.68%
   * - Flat timing, hold FF inside a tile
     - -1.9 (views checked afterwards)
     - +2.5

Setup at global route fell to +10.1 ps on the enable of the clockwise
output gate, launched from the stop number register, which the ECO
repaired with one buffer. The stage margin check passed: sign-off read
15.1 ps more than global route, whose margin allows a loss of 30. The record check passed all 22 items
against run r24's figures. Own checks: 22 passed, net_rc (the same open
item as in run r25) and the sign-off step failed.

Left unchecked: the release bars, since sign-off failed; the deck's other
299 windows; a violation between two nets that the ECO held.
