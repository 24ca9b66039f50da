#################################################
Static IR drop on the virus workload: T9 and A11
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

ARRAY_POWER_TABLE

3 Drop by level and rail
========================

Each level's static drop is computed by the sign-off IR check at TT with
the level's own grid: the tile from its M6 supply pins, the array from the
bumps of power_sources.toml (a 50 um array of 20 um pads on M9, VDD and VSS
alternating), with each tile taken as its own pin currents.

IR_TABLE

4 Hot spots
===========

HOT_SPOTS
