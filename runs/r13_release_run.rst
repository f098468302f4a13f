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
     - stopped before its end, in the detailed route of 1.0.1
     - synthesis of 1.0.1, 1.1 and 1.3 with r12's netlist checksums for 1.0.1 and 1.1
       (853bd7a1aef061b2, 37d882c4e5a839e9)

Two earlier starts of the same command, in clean clones of their own, were stopped by hand since
the commit changed after them: at 7d36c73 (01:02:36 to 01:12) for the stage fault that run h1's
second database showed, and at 6007e8c (02:02:00 to 03:06, in the detailed route of 1.0.1) for the
fault of ``make eco3-paths`` on 1.2's database that h1 then found. Both build folders were deleted
before this part began.
