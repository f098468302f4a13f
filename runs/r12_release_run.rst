r12: release run of 1.2, in parts
=================================

Run r12 is the release run of release 1.2: ``make -k -j 2 signoff THREADS=8`` in a clean clone of
commit 34af9cd (detached, ``/var/cache/r12/src``) with an empty build folder
(``/var/cache/r12/build``), which builds and signs off ``lse`` (1.0.1), ``lse_eco1`` (1.1) and
``lse_eco2`` (1.2). The three configurations take longer than a working session, so the run is
made in parts on that one build folder and that one checkout. A later part runs the same command
again, and every stage that part 1 finished is taken as it is, since its inputs' content has not
changed.

Part 1
------

Part 1 started at 13:47:10 and was stopped at 16:44:52 (2 h 58 min), once the final stage of
1.0.1 and its reports had finished. The first attempt, a minute earlier on commit f5b9bf5, stopped at once on ``No rule to
make target 'build/lse/place/lse.def', needed by 'audit'``: in a parallel make the audit looked
for the placement DEF before the placement stage had written it. Commit 34af9cd names the DEF as
an output of the stage, and a dry run (``make -n -k -j 2 signoff`` on an empty build folder)
then found no missing rule.

In part 1 the 1.0.1 build repeated r11 at every stage up to the route:

.. code-block:: text

    synth       netlist 853bd7a1aef061b2
    floorplan   netlist ecc0d6f27501745b  def 9451af4782bf818d
    pdn         netlist ae9f2e868c5055ba  def 32c3aa19087199f8
    place       netlist ddb88180f71d5936  def 8742ab7eb3f1d4a9
    cts         netlist 2095ac21338144d3  def b576da020fc9e204
    groute      netlist d7cefc1e1bc976ab  def 02524778bc501a3b
    route       netlist d7cefc1e1bc976ab  def d976dc56c5feca1a

each equal to r11's line for the stage. The detailed route took 1 h 54 min 16 s (stage 7,073 s,
28.2 GB peak; r11 1 h 50 min 7 s) with r11's marker counts at every iteration (18,236, 2,397,
1,451, 60, 3, 3 and 0). In the second slot of the make, beside the route, the patched copies and
the netlist of 1.1 were built, the reset X-check passed on the patched RTL, and release 1.0's
bench on the patched RTL gave its expected result (``bench10: PASS 2 runs fail, each at the read
of 0x02C``).

The routed repair (1,756 s, 863 cells added, 2,754 nets rerouted, 0 router markers), the swap
stage and the final stage also gave r11's checksums (eco netlist a892d0c9ad983980, def
6ed79f7f09942d0c; swap 95bcf2de99b84f1b, 57cce06dc70ef5e4; final 9ba93852c551d543,
b8b11c90d4a88dd4), and the final DEF and layout picture equal r11's byte for byte. The audit of
the final netlist and GDS passed. The sign-off run of 1.0.1 had started and was stopped after its
design check. Its lock check had nothing to compare, because the checkout's parent folder held
no copy of the locked files; for part 2 it does, and ``signoff lock`` passes in the checkout.
The sign-off of 1.0.1 therefore runs again in part 2, as it would anyway, since every sign-off
target of the release run is phony.

Part 2
------

To come: the sign-off, own checks and views of 1.0.1, the ECO of 1.1 and the spare cells of 1.2
with their sign-offs, own checks and views, and ``signoff run ... --release`` for all three.
