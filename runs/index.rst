Runs
====

Each row is one run of the flow, the sign-off command or the own checks. Slack is
in ps, at the slow corner for setup and the worst corner for hold, in func mode;
placement rows use ideal clocks, and the synthesis row is synthesis's own estimate
before any repair. Overflow is global-route overflow on real capacity. DRC counts
router violations and, for sign-off rows, the deck's judged markers. The RTL column
names the commit of the RTL; the record named first says what the run decided.

====================================================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============
record                                                                RTL        level          stage         WNS      TNS      hold     overflow    DRC       cell area
====================================================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============
First synthesis and the carrier count                                 43ae27a    bfsync_lane    synthesis     -27.2    -1012                                   5,927 um2
Lane partition through placement                                      2824d45    bfsync_lane    placement     +74.2    0        +20.3                          15,884 cells
Top through placement                                                 3468935    bfsync         placement     +65.0    0        +18.2                          16,686 cells
Lane partition to GDS                                                 0e1ed01    bfsync_lane    sign-off      +77.5    0        +9.3     0           0         3,259 um2
Top to GDS                                                            0e1ed01    bfsync         final         +82.1    0        +9.0     0           0         5,359 um2
Lane partition: whole sign-off                                        f938c9f    bfsync_lane    sign-off      +78.3    0        +10.1    0           0         3,246 um2
Top: whole sign-off, first run                                        f938c9f    bfsync         sign-off      +60.2    0        +12.1    0           29,311    5,060 um2
Top: whole sign-off                                                   f938c9f    bfsync         sign-off      +61.1    0        +5.8     0           0         5,110 um2
Own checks on the routed levels                                       f938c9f    both           own checks    +56.2    0        +0.3
Lane partition: hold buffers by class                                 f938c9f    bfsync_lane    sign-off      +73.9    0        +12.9    0           0         17,880 cells
Top: hold and repair buffers by class                                 f938c9f    bfsync         sign-off      +56.3    0        +14.0                          39,709 cells
Sign-off of both levels                                               fbe138c    bfsync_lane    sign-off      +63.1    0        +13.2    0           0         3,151 um2
Sign-off of both levels                                               fbe138c    bfsync         sign-off      +48.3    0        +14.4    0           0         4,150 um2
Sign-off of both levels                                               fbe138c    both           own checks    +31.1    0        +13.4
Release 1.0.1: shift constraints and one extraction                   fbe138c    both           hand-off      +48.9    0        +13.2
Release 1.1: the top's clock tree without crosstalk cures             fbe138c    bfsync_lane    sign-off      +63.1    0        +13.2    0           0         3,151 um2
Release 1.1: the top's clock tree without crosstalk cures             fbe138c    bfsync         sign-off      +64.5    0        +11.4    0           0         3,526 um2
Release 1.1: the top's clock tree without crosstalk cures             fbe138c    both           own checks    +61.1    0        +10.5
Release 1.2: clock trees built for their wires                        fbe138c    bfsync_lane    sign-off      +53.7    0        +10.4    0           0         3,131 um2
Release 1.2: clock trees built for their wires                        fbe138c    bfsync         sign-off      +35.4    0        +12.9    0           0         3,736 um2
Release 1.2: clock trees built for their wires                        fbe138c    both           own checks    +26.6    0        +10.4
Release 1.2: SRAM clock pins, the slew limit and other distributions  fbe138c    bfsync_lane    sign-off      +38.2    0        +12.8    0           0         3,105 um2
Release 1.2: SRAM clock pins, the slew limit and other distributions  fbe138c    bfsync         sign-off      +60.6    0        +9.4     0           0         3,753 um2
Release 1.2: SRAM clock pins, the slew limit and other distributions  fbe138c    both           own checks    +58.3    0        +11.9
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync_lane    final         +46.0    0        +8.5     0           0         18,279 cells
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync_lane    final         +88.4    0        +8.5     0           0         17,892 cells
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync         final         +16.9    0        +10.1    0           0         24,809 cells
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync         final         +25.9    0        +6.4     0           0         33,293 cells
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync_lane    sign-off      +45.9    0        +11.8    0           0         3,137 um2
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    bfsync         sign-off      +37.8    0        +6.0     0           0         3,714 um2
Release 1.3: where the power goes, and SRAM clocks                    7fef42f    both           own checks    +43.2    0        +11.8
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync         final         +65.4    0        +5.6     0           0         32,143 cells
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync         final         +61.7    0        +6.3     0           0         32,316 cells
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync_lane    final         +35.3    0        +11.8    0           0         18,505 cells
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync         final         +36.2    0        +8.0     0           0         32,579 cells
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync_lane    sign-off      +45.9    0        +11.8    0           0         3,137 um2
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    bfsync         sign-off      +60.4    0        +10.6    0           0         3,622 um2
Release 1.3: hold delay cells and the late-to-early spread            7fef42f    both           own checks    +62.2    0        +11.8
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    bfsync_lane    sign-off      +47.7    0        +12.2    0           0         3,210 um2
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    bfsync         sign-off      +36.6    0        +12.1    0           0         3,612 um2
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    both           own checks    +36.6    0        +12.2
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    bfsync_lane    sign-off      +41.7    0        +12.0    0           0         3,221 um2
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    bfsync         sign-off      +40.5    0        +12.0    0           0         3,621 um2
Release 1.4: repairs of the tracker, the scheduler and the link       28683c4    both           own checks    +45.5    0        +5.4
Release 1.5: early timing steps and the tied lock's verdict           f65fa20    bfsync_lane    sign-off      +59.1    0        +11.3    0           0         3,263 um2
Release 1.5: early timing steps and the tied lock's verdict           f65fa20    bfsync         sign-off      +26.3    0        +12.7    0           0         3,690 um2
Release 1.5: early timing steps and the tied lock's verdict           f65fa20    both           own checks    +4.5     0        +11.3
Release 1.6: close maxima, noisy copies and early steps               b3bdaae    bfsync         sign-off      +47.1    0        +9.3     0           0         3,672 um2
Release 1.6: close maxima, noisy copies and early steps               b3bdaae    bfsync_lane    sign-off      +55.5    0        +12.7    0           0         3,253 um2
Release 1.6: close maxima, noisy copies and early steps               b3bdaae    bfsync         sign-off      +46.5    0        +8.3     0           0         3,642 um2
Release 1.6: close maxima, noisy copies and early steps               b3bdaae    both           own checks    +52.4    0        +12.7
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    bfsync_lane    sign-off      +38.3    0        +11.0    0           0         3,258 um2
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    bfsync         sign-off      +36.4    0        +13.0    0           0         3,628 um2
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    both           own checks    +36.8    0        +11.0
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    bfsync_lane    sign-off      +38.3    0        +11.0    0           0         3,258 um2
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    bfsync         sign-off      +44.3    0        +13.8    0           0         3,639 um2
Release 1.7: the mark sent again after a tied or close peak           04bf3b2    both           own checks    +36.8    0        +11.0
====================================================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============

Other records (checks seen to fail on bad inputs, the testbench findings, the two
front ends' readings of the delay line, the mutant scores, the lane partition's own
bench, the top bench's run time and new checks, the faults found with free symbol
edges, the hand-off views, the set-aside of the control mutant with stale SRAM
reads and DRC draws on the release GDS, and the DRC windows by position with the
spread check and the errata) decided the design, the tests or the views rather
than a layout, and have no row. The row of release 1.0.1 gives the worst func slack
that ``make handoff`` read back from the delivered views of both levels. The flat
rows of the hold-class records and of the final sign-off read the release path to
each partition's eb_rd_en pin at SS and FF in both modes. The larger pictures of
each level, placed and routed, and of the top's clock trees alone, are beside the
records (``bfsync_lane_placement.png``, ``bfsync_lane_routed.png``,
``bfsync_placement.png``, ``bfsync_routed.png``, ``bfsync_clock.png``), from the
layouts of release 1.7 (commit b823790). The four final rows of the record on hold
delay cells are its designs A, B, C (partition) and C (top), in that order. The first
three rows of the release 1.4 record are its first build (commit 6ee6bd1), whose own
checks failed on the late-to-early spread and the clock slew, and the last three its
release build (commit 9f2fa7e). The three rows of the release 1.5 record are its
release build (commit 3ec14a9); its flat setup is read with the partitions' wires
joined at their pins. The first row of the release 1.6 record is the top of
commit 45ad4b6, whose own clock-slew check failed (48.9 ps at a feed's input), and
the other three its release layouts (commit 5e02878). The first three rows of the
release 1.7 record are its first build (commit 04bf3b2), whose own clock-slew check
failed (56.4 ps at a partition's gate buffer), and the last three its release
layouts (commit b823790); its sweeps of the partition bench have no row.
