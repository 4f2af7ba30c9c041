==============================================================================
r26: make signoff from a clean clone of the commit after the release
==============================================================================

Run r26 is ``make signoff THREADS=14`` in a fresh clone of commit 64670c1,
placed beside the project's own checkout, with an empty build folder. It
started at 15:11 UTC on 2026-12-22, and its sign-off ended at 16:59 with
``SIGNOFF PASS bpm_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Against release 1.0 (commit 9fb5ceb, run r25)
the commit adds the fourth way of ``make net-rc-bounds`` (the other nets'
guides beside each net, ``scripts/net_guide_density.py``), which ``make
signoff`` runs among its own checks, and stage records that name files of
the checkout relative to it. It changes no input of any stage, and the run
shows that the release is rebuilt from the later commit.

.. list-table:: Run r25 against run r26
   :header-rows: 1

   * - Figure
     - r25
     - r26
   * - Routed database, SHA-1
     - f822a58fdb9d...
     - the same
   * - Final database after the ECO, SHA-1
     - e70d6a5aaa00...
     - the same
   * - Detailed route
     - 45 min 56 s
     - 51 min 05 s
   * - The ECO (its sessions' times added)
     - 19 min 36 s
     - 22 min 17 s
   * - Sign-off lines
     - r25_release/signoff.txt
     - the same but for the log folder (r26_head/signoff.txt)
   * - Stage slack, margins check
     - r25_release/
     - the same to the decimal
   * - Own checks
     - 21 of 22 steps, net_rc failed
     - the same

The GDS differs from run r25's only in its header's date. ``make
net-rc-bounds`` inside the run printed the table that the same commit had
printed on run r25's databases (r25_release/net_rc_bounds_guides.txt), but
for the run's name (r26_head/net_rc_bounds.txt): the global-route estimate
with the guide term 6.7% and 20.9%, the routed lengths with it 5.2% and
16.7%, against 5% and 15%.

The release bars were not run on run r26; they passed on run r25, whose
databases this run rebuilt unchanged. Left unchecked, as in run r25: the
deck's 299 other windows, a violation between two nets that the ECO held,
and the views against a parent's flat timing.
