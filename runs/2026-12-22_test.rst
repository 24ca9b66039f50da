########################################
Test record: scan shift and memory BIST
########################################

1 Scan shift
============

Each tile holds two scan chains and the array sixteen, which run through
the tiles' chains and the top's own flops. The kit's scan flop (SDFHx1) has
only an inverted output, so a chain's polarity depends on its flops; the
shift simulation (``make check-scan-tile``, ``make check-scan-top``) loads a
pattern through every chain of the final netlist and reads it back, and
checks each chain's length and the count of scan flops against the
netlist. It checks order and length, not timing; the shift mode's timing is
judged by sign-off.

No lockup latch is used. The register domain's flops, clocked behind
``clk_reg_out``'s source, which runs ahead of the core registers in the
shift mode, are stitched at the tail of their chains, so no chain passes
from a register-domain flop to a core flop.

The shift simulation ran on the final netlists of T9 and A12 (the figures
below are from the sign-off run of section 4):

=========  ======  ===============================  =================
Level      Chains  Flops a chain                    Scan flops
=========  ======  ===============================  =================
mac_tile   2       2,980 and 2,980, non-inverting   5,960 of 5,960
mac_array  16      3,509 (chains 0 to 14) and       56,138 of 56,138
                   3,503 (chain 15), inverting
=========  ======  ===============================  =================

The bad case, the tile netlist with one flop taken out of chain 0, fails on
the chain's length (2,979 against 2,980) and on the flop count (5,959 of
5,960) (``make check-scan-bad``).

2 Memory BIST
=============

Each tile runs March C- over its six SRAMs when ``mbist_en`` rises, and the
array's test controller collects the tiles' done and fail bits into
``mbist_done``, ``mbist_fail`` and the BIST_FAIL_LO and BIST_FAIL_HI
registers, one bit for each of the 48 SRAMs (Miltenberg-MAC Interface,
section 8.1). Three bench runs cover it:

================  ========================================================
Run               What it checks
================  ========================================================
``mbist``         a clean run of all 48 SRAMs: done after 2,568 cycles
                  (2,560 to 3,000 allowed), no fail bit, the stream held
``mbist_fault``   twelve stuck cells planted in the SRAM model across all
                  eight tiles, both values and edge addresses among them:
                  BIST_FAIL_LO reads 002050a1 and BIST_FAIL_HI 00412818, the
                  expected map, and both stay after ``mbist_en`` falls
``mbist_repeat``  a faulted run and then a clean run with the tiles idle
                  between: the second run starts, clears the first one's
                  result and reports no fault; ``s_axis_tready`` stays low
                  through both runs
================  ========================================================

The stuck cells are planted through a hook in the SRAM model
(``fakeram_fault::plant`` in tb/models/fakeram_256x64.v), which forces one
bit of one word of one instance to a value on every read. The set of twelve
puts at least one fault in every tile, covers stuck-at-0 and stuck-at-1,
the first and last addresses, the first and last bits, and weight and
activation SRAMs, so that each of the 48 fail bits that it sets is traced
to its own SRAM.

The sign-off configuration of the array lists one planted fault under
``[[fault]]``: tests/faults/sram_stuck_bit.patch sticks bit 33 of word 200
of tile 2's first activation SRAM at 0 in the model, and the bench run
``mbist,mbist_fault`` must then fail. The sign-off faults check applies it
and runs the bench (section 4).

The same runs pass on the final netlists of both levels in sign-off's
gate-level simulation, which runs the bench list of each configuration
(the array's includes ``mbist`` and ``mbist_fault``).

3 Mutants of the MBIST controller
=================================

In the array's sign-off run on A9 a mutant of ``mbist_controller.sv``
survived: ``phase`` stuck at 1 in tile 5, which skips the reads of March
elements 1 to 4, so that the tile finishes 1,024 cycles early, while a
fault-free SRAM model never fails a compare. With the fault hook the
``mbist_fault`` run now expects the fail map of twelve stuck cells. The
mutant was applied by hand to every tile's controller (the three reads of
``phase`` replaced by 1) and the bench rebuilt: ``mbist`` failed on the
done time (1,544 cycles after ``mbist_en``) and ``mbist_fault`` failed on
the done time before its map was read. The sign-off mutant check draws its
own mutants from the RTL's checksum; its draws for this RTL are in section
4.

4 Sign-off figures
==================

``make signoff`` at commit 88ccf1d gave, on T9 and A12:

===========================  ==============================================
Check                        Result
===========================  ==============================================
Scan shift, tile             2 chains of 2,980 flops, 5,960 of 5,960
                             (``check-scan-tile``, PASS)
Scan shift, array            16 chains of 3,509 (chains 0 to 14) and 3,503
                             (chain 15), 56,138 of 56,138 scan flops,
                             every pattern given back (``check-scan-top``,
                             PASS). A11's chains 0 and 1 had lost their
                             register-domain tails to the scan output
                             naming, fixed for A12.
Gate-level simulation        24 of 24 runs on the array's final netlist,
                             among them ``mbist,mbist_fault`` (sign-off
                             gatesim, PASS); the tile's 24 of 24 likewise
Planted SRAM fault           the faults check applied
                             tests/faults/sram_stuck_bit.patch to a copy
                             and the run list ``mbist,mbist_fault`` then
                             failed, as the configuration requires
                             (sign-off faults, PASS)
Mutants, array               28 of 30 and 19 of 20 caught (93.3% and 95%);
                             survivors in ``reg_block.sv`` line 109,
                             ``mac_array.sv`` line 122 and
                             ``lane_quad.sv`` line 72, each worked
                             through in the README
Mutants, tile                30 of 30 and 18 of 20 caught (100% and 90%);
                             the survivors are two mutants of
                             ``mac_lane.sv`` line 218
===========================  ==============================================

The ``mbist_controller`` phase mutant of A9 was not among the mutants that
the check drew for this RTL, so its catch rests on the hand-applied run of
section 3.
