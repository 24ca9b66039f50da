#################################################
Static IR drop on the virus workload: T9 and A12
#################################################

1 Virus vectors
===============

The virus case is generated with the benchmark by the reference model
(``python3 model/mac_model.py generate``, ``virus_job``) into
tests/cases/virus_stream.hex, virus_info.hex and virus_results.hex, which
carry the generator's command line. It has one group on every tile (eight
groups of 128 rows), a row length of 1,024 and 20 vectors of random
activations. Each row holds exactly one nonzero in every block of eight
columns, at a random place and with a random value, so that:

* every lane takes one nonzero every cycle (full density for the lane),
* every weight SRAM is read every cycle, since one 64-bit word feeds a lane
  for four cycles and each SRAM serves four lanes,
* the window slides every cycle while a vector is swept, and one activation
  SRAM is read while the other is written with the next vector.

The ``virus`` run of the testbench takes 3,814 cycles, under the limit of
5,000, and 2,628 from the first vector beat to the last result beat. Power
and IR are taken over that window (1,277 to 3,904 ns), in which the window
slides in about 97% of the cycles (Miltenberg-MAC Specification, section
9.2). The run checks every partial sum against the model, like any other.

2 Power on the virus
====================

Both sign-off configurations name the virus run as the power workload
(``[power] workload = "test=virus"``) over that window. Sign-off's setting
for a macro's power adds to the SRAM model's own power rather than
replacing it, so it is not used: the SRAMs count with their model's power,
2.85 mW each at TT on the virus (17.09 mW for a tile's six), which is above
the 1.5 mW of specification 9.2, so the drop figures below are, if
anything, high. Power and drop rest on the SRAMs' typical-only model and are
estimates.

The sign-off power check at TT on the virus window reads, with the SRAMs
at their model's power:

===========  =================  ==========================================
Level        Power at TT        Content
===========  =================  ==========================================
mac_tile     46.05 mW           17.09 mW of it the six SRAMs (T9)
mac_array    384 mW             the eight tiles and the top's cells (A12)
===========  =================  ==========================================

The array's figure is the total that its IR analysis read on each rail
(0.384 W); at 0.70 V it is about 550 mA.

3 Drop by level and rail
========================

Each level's static drop is computed by the sign-off IR check at TT with
the level's own grid: the tile from its M6 supply pins, the array from the
bumps of power_sources.toml (a 50 um array of 20 um pads on M9, VDD and VSS
alternating), with each tile taken as its own pin currents.

The figures below come from ``make signoff`` at commit 88ccf1d (T9's run)
and the array's run of A12 at the same commit. The sum is checked by
``make check-ir-sum``, which multiplies it by 1.25 and holds each rail to
3%.

=======  ==============  ===============  ===========  ================
Rail     mac_tile (T9)   mac_array (A12)  Sum          Sum x 1.25
=======  ==============  ===============  ===========  ================
VDD      0.367%          1.52%            1.89%        2.36% (limit 3%)
VSS      0.277%          1.53%            1.81%        2.26% (limit 3%)
Share    0.4%            2.0%             2.4%
=======  ==============  ===============  ===========  ================

The array's worst point on each rail is 10.7 mV (VDD 1.52%, VSS 1.53%),
at the centre of a tile of the outer columns (tiles 4 and 7 on VDD at x =
107.8 and 729.9 um, y = 53.4 um; tile 4 on VSS), where the tile's pin
currents meet the M8 and M9 mesh between bumps. The drop maps of both
levels (doc/figures/mac_tile_ir_vdd.png, mac_tile_ir_vss.png,
mac_array_ir_vdd.png, mac_array_ir_vss.png) are drawn by
``scripts/ir_map.py`` from the sign-off runs' voltages. Drop and power rest
on the SRAMs' typical-only model and are estimates.

4 Hot spots
===========

Both levels are within their shares on the virus, so A12's sign-off
found no hot spot to clear. The one hot spot found on this workload's
predecessor was in the tile: T6 read 3.46 mV on VDD (0.494%, at
``clock_balance6803``, 185.1, 99.1 um) and 3.06 mV on VSS (0.437%, a row
beside an SRAM at 80.5, 98.8 um), against the tile's 0.4%. Rows that end
at an SRAM's halo were fed from one side only. The M5 strap pairs went from
5.4 to 2.7 um (T7), which brought the tile to 2.04 mV on VDD (0.291%) and
2.19 mV on VSS (0.312%) with setup and hold unchanged in kind
(runs/2026-12-21_grid_and_array_clock.rst, section 2); on the virus T9
reads 2.57 mV (0.367%) and 1.94 mV (0.277%). No strap, via or clock buffer
was added for the array. Setup and hold of every mode after these runs are
in the timing record; the array's do not close, for reasons unrelated to
the grid.
