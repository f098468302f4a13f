r14: release run of 1.3
=======================

Run r14 is the release run of release 1.3 with its three fixes. It is ``make -k -j 2 signoff
THREADS=8`` on one build folder from empty in a clean clone, then ``signoff run ... --release`` for
``lse``, ``lse_eco1``, ``lse_eco2`` and ``lse_eco3`` on the same build, none of them beside a
route session (design review, MR2). It runs in parts on the clone ``/var/cache/r14/src`` and the
build folder ``/var/cache/r14/build``, with ``../shared`` in place beside the clone.

Parts
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Commit and command
     - Start
     - End
     - Result
   * - 1
     - 7f8647d, ``make -k -j 2 eco2-final THREADS=8``
     - 2026-12-27 09:56:38
     - 14:02:45, with status 0
     - the stages of 1.0.1 up to its swap, of 1.1 and of 1.2 up to its final database, each with
       r12's checksums (below)

The release commit of 1.3 is 887edb1: the commits after it change only documents and records.
Part 1 built only what the development of the 1.3 stage needed, the 1.2 final database, at a
commit whose inputs to those stages are those of the release commit: the later commits change
only release 1.3's patches, its stage, its configuration, tests and documents. The next part runs
the release command at the release commit in the same clone and build folder. Any stage of part 1
whose inputs differed there would be built again, which its log shows.

.. code-block:: text

    1.0.1 floorplan   netlist ecc0d6f27501745b  def 9451af4782bf818d
          pdn         netlist ae9f2e868c5055ba  def 32c3aa19087199f8
          place       netlist ddb88180f71d5936  def 8742ab7eb3f1d4a9
          cts         netlist 2095ac21338144d3  def b576da020fc9e204
          groute      netlist d7cefc1e1bc976ab  def 02524778bc501a3b
          route       netlist d7cefc1e1bc976ab  def d976dc56c5feca1a
          eco         netlist a892d0c9ad983980  def 6ed79f7f09942d0c
          swap        netlist 95bcf2de99b84f1b  def 57cce06dc70ef5e4
    1.1   eco         netlist 85a7d08f653d3354  def 9993c6fccc62626b
          swap        netlist 82180f16d6f9b189  def c1e3c9e59d5e12e8

          eco2 (1.2)  netlist 5fbcffd215400ccb  def 30dbfd48e47a09cb
          final       netlist 1d1e5d4b4619d1ff  def ab2705ef4b580e24

The detailed route of 1.0.1 took 6,613 s for the stage (peak 28.7 GB) with r12's marker counts at
each iteration (18,236, 2,397, 1,451, 60, 3, 3 and 0). The 1.1 stage took 2,082 s, its route
session 1,294 s at 27.0 GB, and the 1.2 stage 1,520 s, its route session 1,213 s at 27.2 GB. The
1.0.1 final stage and the 1.1 final stage were not needed for the 1.2 database and were not built
in this part. Part 1's build folder was then copied to the main build folder for run h2, which
built release 1.3 on it; the clone's own folder holds no 1.3 stage yet.
