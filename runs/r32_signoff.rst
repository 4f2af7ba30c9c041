==============================================================================
r32: the mended arbiter and ingress_tready, laid out anew
==============================================================================

Run r32 is ``make signoff THREADS=10`` in a fresh clone of commit f815b38,
placed beside the project's own checkout, with an empty build folder. It
started at 15:14 UTC on 2026-12-23. Before its sign-off steps the clone was
fast-forwarded to commit 64a986a, which adds the testbench's new tests, the
documents and the ring link model and changes no input of the flow. The
sign-off ended at 18:00 with ``SIGNOFF FAIL bpm_tile (not signed off): 27
passed; failed: routing, record`` (r32_signoff/signoff.txt).

Against release 1.2 (run r31, commit ca177b2), commit f815b38 changes the
RTL of the ring output arbiter and of ``ingress_tready`` (bpm_tile
specification, sections 2.5 and 7). The arbiter gains a second one-hot
turn for the sources that pass a waiting one and a 16-bit hold count with a
one-hot limit in each direction, and the ingress FIFO a fourth reset
synchronizer. The constraints and the flow are unchanged. The run used 10
threads, so that the testbench and the model checks could run beside it.

Flow
====

Synthesis gave 76,682 cells (run r31: 76,644). Every stage read close to
run r31, and the routed database, before the ECO, read 29 ps better.

.. list-table:: Stage slack, flow's figures (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Run r31, setup and hold
   * - Placement
     - +73.2
     - -9.3
     - +72.8, -9.3
   * - Clock tree
     - +31.0
     - +9.6
     - +38.0, +9.8
   * - Global route
     - +23.7
     - -15.2
     - +10.1, -23.2
   * - Routed, before the ECO
     - +25.4
     - -19.0
     - -3.8, -33.8
   * - After the ECO
     - +25.4
     - +3.6
     - +24.1, +2.4

Global route had no overflow. Detailed route took 1 hour 28 minutes 50
seconds on 10 threads and ended with no violation; its first iteration
left 22,929 (run r31: 22,569 on 14 threads). The ECO inserted 6 slew
buffers and 330 hold buffers, split no clock net, and routed 671 nets.

The ECO left two nets named
===========================

The ECO's rule check after its route named 20 nets, and three further
rounds brought them down to 3, 3 and 2 (r32_signoff/eco.txt). The two left,
``u_pool_manager/_11949_`` and ``u_pool_manager/net9481``, meet at the B1
and B2 inputs of one AO22x1 (``u_pool_manager/_44258_``). Each round routed
both again, from the pins' stored access points, and put the same
end-of-line conflict between them. The ECO carries on in that case, as
designed, and sign-off's routing check found the three markers:

::

  Lef58EolKeepOut/M2: u_pool_manager/_11949_ and u_pool_manager/net9481 at 95.697 158.670 um
  Lef58EolKeepOut/M2: u_pool_manager/_11949_ and u_pool_manager/net9481 at 95.697 158.679 um
  Lef58EolKeepOut/M2: u_pool_manager/_11949_ and u_pool_manager/net9481 at 95.697 158.688 um

B1 and B2 of an AO22 are alike in its function, so swapping the two nets
between them changes no logic and gives the router other pins to reach.
Commit aad7460 adds this as a scripted stage after the ECO
(``flow/eco_swap.tcl``, ``make eco-swap``). On run r32's ECO database it
swapped the two nets, routed them in 1 minute 31 seconds with no
violation, and the rule check of the 6 windows round their wires named
neither (3 minutes 25 seconds in all). Run r33 carries on from there.

The record
==========

The record check compares each run's figures with ``runs/signoff.csv``,
written by run r24. Two moved outside their bands, both from the change of
the design:

* excepted endpoints 108 against 100: the new synchronizer's two clear pins
  fall under the two exceptions on the reset inputs, in both modes;
* wire length 796,508 um against 778,620 um, 2.3% more against a band of
  2%.

Run r33 writes the record again from the mended design
(``SIGNOFF_ARGS=--record``).

Other results
=============

Everything else passed: setup +22.6 ps at SS (``ccw_in_flit[84]``), hold
+3.8 ps at FF (a pool cache entry to ``u_pool_ram1`` ``wd_in[4]``, an
estimate on the typical-only SRAM view), clocks, electrical, IR drop, the
deck, LVS and the function checks, with mutants 28 of 30 and 20 of 20 and
coverage 600 of 600 lines and 249 of 250 branches. The branch not taken
is the hold limit at its top, 32,768 cycles, which no test reaches. Of
the project's own steps 24 of 26 passed: net_rc failed as in every run
since r23 (placement 10.2% at the median and 28.4% at the 90th
percentile, global route 9.3% and 29.3%, over 14,855 nets), and the
sign-off step failed as above.
