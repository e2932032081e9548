CI time
=======

CI ran 68 minutes on commit 9b03973, most of it the repair after placement
(42 minutes), which the requirements leave out of CI. ``make ci`` now stops
the flow at global placement, runs the RTL checks beside it, and runs the
three checks on the globally placed database beside each other. Each step
prints its time (``scripts/timed.sh``). The repair after placement and every
later stage run only in ``make signoff``, and ``make early`` keeps the early
sign-off on the repaired placement.

The times below are from ``.ci/run`` on a clean clone with an empty ``HOME``,
pinned to seven cores (CPUs 8 to 14), with another run of the flow stopped for
the duration. Run ``ci-76a6f66`` ran the three checks one after another; the
same checks were then run beside each other on the same database (run
``ci-checks-parallel``). Run ``ci-ed2d657`` is the whole present CI end to
end: the RTL checks beside the flow, then the three checks beside each other.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ci-76a6f66`` (s)
     - Beside each other (s)
     - ``ci-ed2d657`` (s)
   * - RTL checks (lock, design, bench, coverage, mutants), beside the flow
     - 514
     - 514
     - 432
   * - Synthesis
     - 223
     - 223
     - 189
   * - Floorplan, taps and grid
     - 225
     - 225
     - 178
   * - Global placement and the placed-design checks
     - 275
     - 275
     - 225
   * - Early sign-off on the global placement
     - 204
     - 240
     - 166
   * - Floorplan and scan targets
     - 91
     - 95
     - 79
   * - Scan flush and four-state check
     - 344
     - 327
     - 255
   * - Whole CI
     - 1,364
     - about 1,052 (724 for the flow, then 328 for the checks)
     - about 850 (593 for the flow, then 255 for the checks)

The second column adds measured parts; ``ci-ed2d657`` ran end to end from a
clean clone (about 14 minutes from start to ``[ci] passed``), under the aim
of 20 minutes. Its steps ran faster than those of ``ci-76a6f66`` although the
same seven cores were pinned; the machine's other load differed between the
runs and was not measured. The first try of this form (commit b2e4b21)
failed: under ``make ci``'s ``-j2`` the flow's placement stage targets ran
side by side and the second found no database; the ``Makefile`` now runs the
flow's stage targets one at a time. The floorplan step (225 s, of which the floorplan session takes 164 s
and the grid 15 s) is the next to look at; where its session spends the time
was not measured.

Release 1.1 adds a third job beside the other two, the patched bench
(``signoff run signoff/demod_replay_lost.toml --only lock,design,bench``,
97 s). Run ``ci-10ff2e1`` ran ``.ci/run`` end to end from a clean clone of
commit 10ff2e1 with an empty ``HOME``, at the lowest priority beside a run of
the flow on eight threads, and passed in 12 min 8 s. Its cores were not
pinned.

Release 2.0 folds the patched bench into the bench, so CI is back to two
jobs beside each other. Run ``ci-9315637`` ran ``.ci/run`` end to end from a
clean clone of commit 9315637 with an empty ``HOME``, unpinned, beside a run
of the flow on eight threads, and passed in 9 min 41 s: the RTL checks
229 s, the flow through global placement 376 s, then the floorplan and scan
targets 45 s, early sign-off 98 s and the scan flush and four-state check
205 s beside each other. The clone had no lock folder beside it, so
sign-off took the lock check as not applicable there.

Run ``ci-4a154c5``, on the commit of the release 2.0 sign-off, ran
``.ci/run`` the same way beside the last scripts of ``clean-4a154c5`` (the
scan flush, the hand-off views and the lane table) and passed in
11 min 29 s: the RTL checks 316 s, the flow through global placement 440 s,
then the floorplan and scan targets 58 s, early sign-off 118 s and the scan
flush and four-state check 249 s beside each other.

Run ``ci-ebe1aca``, the first commit with release 2.1's clock gates and
tree, ran ``.ci/run`` in a fresh clone with an empty ``HOME`` and an empty
``build/``, beside the synthesis and placement of the rebuild
``clean-ebe1aca``, and passed in 10 min 23 s: the RTL checks 254 s, the flow
through global placement 400 s, then the floorplan and scan targets 18 s,
early sign-off 107 s and the scan flush and four-state check 223 s beside
each other. The lock folder was beside the clone, and the lock check passed.

Run ``ci-1a71c08`` ran ``.ci/run`` the same way on the commit that records
the routed clock figures, beside the ECO stage of ``clean-ebe1aca``, and
passed in 12 min 10 s: the RTL checks 323 s, the flow through global
placement 469 s, then the floorplan and scan targets 21 s, early sign-off
132 s and the scan flush and four-state check 260 s beside each other.

Run ``ci-5b7e03a`` ran ``.ci/run`` the same way on the commit with the gate
ladder and the ECO's clock trim, beside the ECO stage of the rebuild
``tree-r22b``, and passed in 14 min 6 s: the RTL checks 315 s, the flow
through global placement 566 s, then the floorplan and scan targets 24 s,
early sign-off 138 s and the scan flush and four-state check 279 s beside
each other. The lock folder was beside the clone, and the lock check passed.

Run ``ci-cd3c69e`` ran ``.ci/run`` on the repaired RTL and failed in the
floorplan and scan targets: three cells of the global placement lay up to
3.7 um inside the keep-out's east edge (``no cells in the keep-out ... FAIL
(3)``), which legalisation clears. The keep-out count now reads a legalised
copy of the global placement, which the check makes in seconds. Run
``ci-1fbfb8c`` then passed in 5 min 39 s from a clean clone with an empty
``HOME``: the RTL checks 231 s beside the flow through global placement
248 s, then the floorplan and scan targets 15 s, the ``hresetn`` reset
timing check 10 s, early sign-off 83 s and the scan flush and four-state
check 91 s beside each other. The machine was otherwise idle but for a
sign-off run; the lock folder was beside the clone, and the lock check
passed.

Run ``ci-0e7213b`` ran ``.ci/run`` from a clean clone with an empty
``HOME`` on the commit with the new recovery sequence, its five case
streams and the hold stage, beside the fix stage of ``flow-0e7213b``, and
passed in 6 min 33 s: the RTL checks 290 s beside the flow through global
placement 308 s, then the ``hresetn`` reset timing check 10 s, the floorplan
and scan targets 16 s, the scan flush and four-state check 80 s and early
sign-off 85 s beside each other.

Run ``ci-4c8e826`` ran ``.ci/run`` from a clean clone with an empty
``HOME`` on the commit of release 2.3's records, beside the ``--release``
sign-off of ``flow-93f5066``, and passed in 8 min 24 s: the RTL checks
389 s beside the flow through global placement 418 s, then the ``hresetn``
reset timing check 12 s, the floorplan and scan targets 18 s, the scan
flush and four-state check 84 s and early sign-off 86 s beside each other.
No lock folder was beside the clone, so the lock check had nothing to
compare.
