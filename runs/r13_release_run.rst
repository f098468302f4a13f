r13: release run of 1.3
=======================

Release 1.3 is commit cf6b3cd. Its release run is ``make -k -j 2 signoff THREADS=8`` in a clean
clone of that commit, detached, with one build folder from empty, then ``signoff run ... --release``
for ``lse``, ``lse_eco1``, ``lse_eco2`` and ``lse_eco3`` on the same build, none of them beside a
route session (design review, MR2). It runs in parts.

Parts
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Start
     - End
     - Result
   * - 1
     - ``make -k -j 2 signoff THREADS=8``
     - 2026-12-27 03:08:39
     - 03:55:23, stopped by hand in the detailed route of 1.0.1
     - 1.0.1's synthesis, floorplan, placement, tree and global route with r12's checksums at
       every stage (synthesis 853bd7a1aef061b2; global route netlist d7cefc1e1bc976ab, def
       02524778bc501a3b); 1.1's netlist 37d882c4e5a839e9 as in r12; release 1.0's bench on 1.1;
       the 1.3 hand mutants (10 of 10 caught); memory peak 27.7 GB

Part 1 ran without ``../shared`` beside the clone, so sign-off's lock check had nothing to compare
(N/A), and ``make eco3-bench-release11``, which requires lock and design to pass, failed on it:
``bench11: FAIL lock did not pass``, with the same two runs failing at the same BASE_SIZE reads as
in h1. Part 2 must start with ``../shared`` in place, as r12's parts did, and reruns that target.

Two earlier starts of the same command, in clean clones of their own, were stopped by hand since
the commit changed after them: at 7d36c73 (01:02:36 to 01:12) for the stage fault that run h1's
second database showed, and at 6007e8c (02:02:00 to 03:06, in the detailed route of 1.0.1) for the
fault of ``make eco3-paths`` on 1.2's database that h1 then found. Both build folders were deleted
before this part began.

Part 2 was not run. The machine was replaced before the next session, and with it the clone and
the build folder of part 1. Release 1.3 then changed: the counter copy after a fabric reset (design
review, MR5) joined the metal-only fix, so cf6b3cd is not released, and r13 ends here. The release
run of 1.3 is r14.
