Verification
============

The unit is checked by a self-checking top-level bench written from the
specification, by the sign-off command's own checks on the RTL and the
netlists, and by the project's checks of what sign-off does not measure.

Bench
-----

The bench (``tb/ipred_tb.sv``) keeps the whole reconstructed picture and
predicts every block with the reference model (``model/ipred_model_pkg.sv``)
from that picture, never from a copy of the edge store, so faults in the bank
map, the corner table and the fill show as mismatches. Its adder returns each
pred beat one cycle after it transfers, with a random residual, and puts the
result back into the picture at the positions that the beat's tag gives. For
a store-only block it writes random content into the picture and sends it as
row beats, mostly right after the previous block's beats and sometimes late.

==================  ==================================================================
Run                 Content
==================  ==================================================================
workload            back-to-back 8 x 8 luma blocks across superblock boundaries and two
                    row starts, with Cb and Cr blocks at each row start; prints
                    ``FIGURE loop_cycles`` and ``FIGURE cycles_8x8``
angles              all 129 angles on all four lines, every block size, wide angles
partitions (x2)     random trees with 4 x 4 splits, zone-2 angles, all lines, all
                    components
large               16 x 16 to 64 x 64, both classes, lines 0 and 3, zone-2 angles
dc_smooth           DC and smooth at every size, 8 and 10 bits
stalls (x2)         ``pred_ready`` low and toggling, recon late, fill late
config              configuration changes between blocks, picture edges, a picture one
                    superblock wide, illegal records, a late fill under a top-row block
resets              each reset alone in mid-traffic, short resets in both orders, a
                    reset just before a valid beat on every port, the first transfer
                    after each reset, the release latency of ``recon_ready``, stray
                    recon beats dropped in an entropy-decoder reset, one early beat
                    waiting, and superblock 6's first fill beat offered at an
                    entropy-decoder reset followed by a new picture
store_only          inter block A at (0,0) with intra B predicted from its right
                    columns and C from its bottom rows on every line, random trees
                    with a third of the blocks store-only, and entropy-decoder resets
                    with a store-only block holding 6 of its 32 beats and with one
                    waiting for its corner beat
directed            column tags of every component at both ends of the superblock,
                    32 x 32 at step -8 on line 0 and 64 x 64 at steps -32 to -30 on
                    line 3, step 32 and wide angles up to step 96 on line 3 with
                    samples past ``M[Kend]`` unlike the repeat, and ``pred_ready`` low
                    from every offset of 0 to 20 cycles after the record of 42 large
                    blocks while the next fill waits
==================  ==================================================================

Each run checks every beat, reads each tag against the tag table, finds no
tag twice in a block, and fails on a pred beat for a store-only block. It
checks the 13-edge loop bound on blocks up to 8 x 8 whose inputs were ready,
after predicted and store-only blocks alike, checks that no transfer happens
while its side is in reset, and stops on a watchdog.

Coverage and mutants
--------------------

All runs together cover 99.7% of the RTL's lines and 99.6% of its branches
(sign-off ``coverage``, run 005). Sign-off's mutants catch 30 of 30 drawn over
all modules and 18 of 20 in control logic. The two survivors are both in
``rtl/ipred_store_setup.sv`` and each changes a value that is recomputed or
replaced before anything reads it:

===============================================  =============================================
Mutant                                           Why no test at the ports sees it
===============================================  =============================================
``state == PREPARE`` stuck at 1 (``base``)       ``base`` is read only during the gather, while
                                                  the same command is held
``!(main && side available)`` stuck at 0         the corner entry is read for every block, but
(``corner_done``)                                its samples are replaced by the availability
                                                  substitutes
===============================================  =============================================

One survivor, the first core reset-synchronizer stage left unreset, was
answered by specifying the release latency of ``recon_ready`` and testing it.
No run reaches two branches: the line sequencer's start of a block while the
output is already stalled, and the drop of a block caught by an
entropy-decoder reset in the one set-up cycle after its record is taken.

Netlist checks of the project
-----------------------------

========================  ==============================================================
Check                     What it does
========================  ==============================================================
``make scan-sim``         shifts 555 pseudo-random bits through all 16 chains in shift mode
                          and checks every ``scan_out`` after its chain's length
``make reset-xsim``       starts the netlist from X in a four-state simulation and checks
                          that no control output is unknown in or after reset
``make equiv``            proves the placed netlist equal to the RTL, with ``scan_en`` and
                          ``test_mode`` held at 0
``make check-targets``    strap track shares, feed points and their pitch, SLVT share
``make check-floorplan``  utilization, aspect, bank rows and orientations, keep-outs, pins
                          by edge and layer, routing layers
``make checks``           constraints that match nothing, unconstrained endpoints, macros,
                          supplies and legal rows on the placed block, in both modes
========================  ==============================================================

Each of these was seen to fail once on a bad input: two swapped scan inputs,
an unreset reset synchronizer, one AND gate changed to OR, M7 straps made four
times wider, a pin moved to the west edge, and a constraint on a port that
does not exist. ``scripts/check_kit.py`` fails on the stock nine-layer files,
and ``scripts/check_gds_layers.py`` on a stream with a shape on M8 and V7.

Not covered
-----------

Scan capture and the clock gates' test pins with ``scan_en`` low, glitches
and the two clocks' crossings in the equivalence proof (it runs with its
pulse rule off), an open fill whose first beat is offered on the very edge at
which an entropy-decoder reset is asserted, and SRAM behaviour beyond its
model.
