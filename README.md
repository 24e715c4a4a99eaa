# Dwina-MUD

Dwina-MUD is the HSDPA multicode detector and interference canceller of a handset receiver. It takes
512-chip blocks of received samples at two samples a chip, equalizes them with a 32-tap chip-level
equalizer on five complex MAC lanes, descrambles and despreads all sixteen SF16 codes with a 16-point
Hadamard transform, decides which codes are active and whether each carries QPSK, 16QAM or 64QAM,
regenerates the active codes through the 16-tap channel estimate, subtracts them from the stored
samples, and equalizes and despreads the residual a second time. Soft symbols leave on an AXI4-Stream
to the demapper, and an APB3 register file configures the block. It is one flat level, `dwina_mud`,
in sky130hd at 76.8 MHz, with its buffers in nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, because
the memory release withdraws the 512x32 macro that the first architecture used.

![placed layout](runs/place.png)

The picture is the placed database of run place-10 (west to the left; the macro row is IN0 to IN3,
TAP, RES0, RES1, SYM0 and SYM1, with the compute in the south band and the west region).

## Targets and results

Figures come from commit e6f11fb, whose CI run (`.ci/run`, 17 min 10 s from an empty build) repeated place-10 exactly, and from the runs named in the table (runs/runs.csv has every run).

| target | specification | result | run |
|---|---|---|---|
| core clock at ss, placed (ideal clock, OCV, uncertainty) | 13.0208 ns, WNS no worse than -0.65 ns at placement | worst slack +0.296 ns, TNS 0, no failing endpoint | place-10 |
| APB clock | 25 ns | met (no failing pclk endpoint) | place-10 |
| withdrawn 512x32 macro | none in netlist, database, GDS, LEF | none in netlist, placed database and kit copy; GDS not built yet | `make check`, run record "Withdrawn macro check on bad inputs" |
| buffer read latency | 4 cycles, every buffer and bank | 4 in all three configurations, near and far | `make -f tb/tb.mk buffer_tb` |
| block latency | at most 10,240 cycles; equal to the specification's figure | 9,025 on every block | bench `+test=workload` |
| block processing cycles | at most 10,240 | 8,705 | bench `+test=workload` |
| cell count | about 37,000 planned, ceiling 74,000 | 50,200 without buffers and ties (L = 5) | synthesis of the CI run of e6f11fb; L chosen in the run record "Number of lanes from the first full synthesis" |
| starting utilization | 46% (cells over core less macros and hard blockages) | 46.0% after scan replacement and taps | place-10 |
| region utilization at the floorplan | none above 55% | at most 52.2% after global placement (west 49.5%, north 30.0%, south 47.4 to 52.2%); 46.0% overall at the floorplan | place-10 |
| outline | rectangle at least 4:1 | core 5,360.84 x 601.12 um, 8.9:1; die 5,381.08 x 622.88 um | place-10 |
| signal layers | met1 to met4, met5 power only | set in the flow, held by `make check` | `make check` |
| IR drop, clock tree, routing, DRC, LVS, hold | see the specification | not run yet | |

## Status

Closed: the documents (Dwina-MUD specification, Dwina-MUD interface and the design review table), the
bit-exact model and its cases, the RTL of every unit at full size, the top-level testbench with twelve
runs that match the model word for word, the buffer unit bench, the constraints for both modes, and the
flow through placement with its checks. `signoff run signoff/dwina_mud.toml --only
lock,design,bench,coverage,mutants` passes.

Open:

- Routing. The placed design has not been routed. A first global route of an earlier placement did not
  converge (overflow 77,658 after three iterations, mostly over the macros), so the channels and bands
  need widening before detailed routing (design review R5). No GDS, DRC, LVS, IR-drop or extracted
  timing exists yet, and no whole `signoff` run has been made. signoff/pending lists every check.
- Clock tree and hold. The back-end stages (flow/backend.mk) ran through the clock tree on an earlier
  placement only: setup there was -0.445 ns at ss, hold -0.466 ns at ss and -0.274 ns at ff on input
  port paths, and 168 register clock pins were over 150 ps at tt.
- One SRAM input, TAP `csb1`, has a 0.23 ns slew against the 0.15 ns limit at placement (place-10).
- The cell count is 50,200 against the plan's estimate of 37,000. Nothing was cut or added to move it.
- The bench's twelve runs took 42 to 47 s together under load in sign-off's count, against a budget of
  40 s; they pass, and run in about 32 s one after another.
- Mutants that survive: `tap_wr_en` stuck at 1 is now caught by the SRAM model's collision check, but
  registers reloaded every cycle (`select_valid`, the transform's `out_valid`), two tap-stream search
  conditions, one half-status condition and one classifier sum bit remain survivors with no test;
  the bars are met.
- The classifier takes the first-pass symbol as 15 bits, while the specification's symbol reaches
  16,384 when all 16 chips of a symbol saturate with matching signs. No case reaches that input.
- The sequencer discards a held marked tap set while the sample stream searches whenever both tap
  halves are full with one marked set; the model applies the rule only when the unmarked set arrives
  second. No case separates the two.
- No case reaches the saturation branches (equalizer, respread chip, residual, output word), though
  line and branch coverage pass.
- 16QAM and 64QAM are told apart poorly by the fourth moment of 32 symbols: the model measured 34.7% and
  41.1% misclassification at 24 dB input SNR (Dwina-MUD specification, section Modulation misclassification). The override registers
  let software force each code.

The design is not signed off. No run of the whole `signoff` command has been made yet, because the
design has not been routed.

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A
PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the buffer unit bench, the flow through placement, the own checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, taps, grid, pins and placement, each with a checkpoint under build/ |
| `make check` | withdrawn-macro check and the floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gen_cases.py --check tests/cases` | regenerates the model's cases and compares them |

`.ci/run` calls `make ci` with an empty HOME. A stage is redone when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, buffer unit bench, SRAM simulation model, pending misses |
| model/ | bit-exact Python model, case generator, misclassification measurement |
| tests/cases/ | cases written by model/gen_cases.py |
| doc/ | specification, interface, design review |
| flow/ | Yosys and OpenROAD scripts by stage, constraints in flow/sdc |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, pending misses |
| runs/ | run table, run records, layout picture |
