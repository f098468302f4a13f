d1: two builds of one commit, stage by stage
============================================

Every stage now writes checksums of the netlist and DEF that its database holds (``write_verilog``
and ``write_def``, first 16 hex digits of SHA-256) into ``checksums.txt`` in its folder, with a line
after each step of placement, the tree stage and global route, and the guides of both global routes.
The stage's own line goes into its summary or report. The ``.odb`` is not compared, since it can
hold dates.

Two builds ran side by side from empty build folders at 8 threads, ``make groute`` in two
worktrees of one commit.

First pair, at 109dcab
----------------------

Synthesis, floorplan and power grid gave equal checksums, and so did placement up to and
including its setup repair. The placement stage's last line differed, and every later stage with
it:

.. code-block:: text

   setup repair            netlist d0606d29821fac80  def 1b63cbe43fd2b56d    (both builds)
   place                   netlist d0606d29821fac80  def f4b71370e0c572ff    (first build)
   place                   netlist d0606d29821fac80  def 323262b41c756d90    (second build)

The two DEFs differ in six cell orientations only (for example ``_58772_`` placed ``FN`` in one and
``N`` in the other), and the logs show why:

.. code-block:: text

   [INFO DPL-0022] HPWL after           391039.4 u      (first build)
   [INFO DPL-0022] HPWL after           391039.9 u      (second build)

So ``optimize_mirroring`` chose different flips on the same legalized placement. Run on the
checkpoint written just before it, in fresh sessions, three times at 1 thread and three times at 8,
it gave one DEF every time (14,079 cells mirrored, against 14,078 in either build). Its result
therefore follows the order of objects in memory, which the multi-threaded steps earlier in the
session (global placement) leave different from run to run, and not the thread count of the
command itself.

The placement and tree stages now write an unmirrored checkpoint, and ``flow/mirror.tcl`` mirrors
it in a session of its own (ff6e6db). This also explains what a clean rebuild of release 1.0
showed: its first differing figure was at global route, but its cell counts and estimates could
not show six flips in placement.

The project's own stage scripts were read for loops over unordered collections as well. They
keep their tables in Tcl dictionaries, which iterate in insertion order, use no Tcl arrays, and
run no Python. None was found.

Second pair, at ff6e6db
-----------------------

Placement, the tree stage and global route ran again in both worktrees (synthesis, floorplan and
power grid were kept from the first pair, whose inputs had not changed). Every checkpoint is
equal in the two builds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Last checkpoint
     - Checksums, both builds
   * - synth
     - netlist
     - ``853bd7a1aef061b2``
   * - floorplan
     - floorplan
     - netlist ``ecc0d6f27501745b``, DEF ``9451af4782bf818d``
   * - pdn
     - pdn
     - netlist ``ae9f2e868c5055ba``, DEF ``32c3aa19087199f8``
   * - place
     - place (3 earlier lines equal)
     - netlist ``d0606d29821fac80``, DEF ``95dc76896fd8c8ed``
   * - cts
     - cts (11 earlier lines equal, from the tree builder on)
     - netlist ``f443b3e25f6ce72c``, DEF ``e4ea5e2f793fed54``
   * - groute
     - groute (9 earlier lines equal, both guide sets included)
     - netlist ``bec8f8a4047ae79d``, DEF ``101e32ece35dc929``

The summaries agree except for run time (296 s and 297 s at global route). The global-route
stage of this commit reads:

.. code-block:: text

   core_clk    setup SS  wns -4.71 ps  tns -7.4 ps  failing 4 (before repair: wns -41.35, tns -5202.3)
   core_clk    hold  FF  wns -10.26 ps  tns -186.1 ps  failing 41 (before repair: wns -19.69, tns -181.2)

Third pair, at c689077
----------------------

The read of the scripts had missed one sort. The scan stitch removes the old drivers of the
``scan_out`` ports after sorting their nets with ``lsort -unique``, and it sorted the nets'
object handles, whose text is their address in memory, so the order in which a few nets and
cells were destroyed, and with it the numbering of every later object, could follow the
addresses. The two builds of ff6e6db happened to agree. The stitch now sorts net names
(c689077), and the placement, tree and global-route stages ran again in two worktrees (the build
folder of the second pair and run r9's copy of the first). Every checkpoint is equal in the two,
and the order changed the result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Checksums, both builds
   * - place
     - netlist ``ddb88180f71d5936``, DEF ``8742ab7eb3f1d4a9``
   * - cts
     - netlist ``2095ac21338144d3``, DEF ``b576da020fc9e204``
   * - groute
     - netlist ``d7cefc1e1bc976ab``, DEF ``02524778bc501a3b``

.. code-block:: text

   core_clk    setup SS  wns -3.12 ps  tns -6.2 ps  failing 3 (before repair: wns -40.82, tns -4787.8)
   core_clk    hold  FF  wns -0.11 ps  tns -0.1 ps  failing 1 (before repair: wns -19.69, tns -148.2)

A CI rehearsal in a clean clone of cbe465d built placement once more and gave the same
placement checksums. Release 1.0's build (r8) read nearly the same at global route (setup -3.12 ps with 2 endpoints,
hold -0.11 ps), so it had removed those nets in the order that names give. The floorplan and
power-grid checksums did not change.

Not yet compared
----------------

The detailed route and the stages after it were not run twice here. They were compared later
between two full builds of the flow, r9 and the release run r10: every stage's checksums are
equal, from synthesis to the final database (``r10_release_run.rst``).
