# Bel-Eland echo tracker

The echo tracker cancels the upstream echo of the six full-duplex channels of a
DOCSIS 4.0 node in the frequency domain. Each receive bin from the FFT has its
echo predicted from the aligned reference bin and a per-subcarrier Kalman
estimate of the echo coefficient, and the prediction is subtracted before the
bin goes to the OFDMA demodulator. The design is six hardened `echo_channel`
partitions under the `echo_tracker` top, on ASAP7 with RVT and LVT cells only
(no SLVT), at 900 MHz. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the chip team's notes are in
`doc/integration.rst`.

![echo_tracker die](runs/echo_tracker_die.png)

The die, 679.914 x 423.360 um, from the hand-off GDS of top-fix-4: six
partitions in three columns and two rows, the south row mirrored, SRAM rows at
the outer edges, the keep-out at the north-east corner (`make die-picture`).

## Targets

Figures are from `make signoff` on a clean checkout of 60ae785 (build folder
kept, every stage found up to date), on the partition p8 and the top
top-fix-4, unless a row names another run. `runs/signoff.csv` has that run's
sign-off figures, and `runs/status_reset.rst` its record.

| target | limit | measured | run |
|---|---|---|---|
| setup, `core_clk`, partition | 1,111 ps at SS with OCV | +0.203 ps (sign-off's slack, SIGNOFF PASS) | p8 |
| setup, `core_clk` and `ring_clk`, top | 1,111 ps and 20 ns at SS | +10.3 ps (sign-off's slack, SIGNOFF PASS) | top-fix-4 (`runs/top_eco.rst`) |
| hold, SS and FF | met | partition +9.73 ps at FF; top +10.6 ps at FF | p8; top-fix-4 |
| DRC and LVS | no class of error beyond a stock block's | routing, drc and lvs pass on both levels (drc on 84 of 420 windows in the partition and 585 of 2,924 at the top) | p8; top-fix-4 |
| SLVT cells | 0 at every level | 0 in every netlist, DEF and GDS of both levels | `scripts/check_slvt.py` in the same run |
| RVT share of cells | at least 30% per level | partition 93.1%, top 86.6% (final netlists) | `scripts/vt_census.py` in the same run |
| static IR drop | 2.5% per rail (partition 0.5%, top 2.0%) | partition VDD 0.316%, VSS 0.281%; top VDD 1.24%, VSS 1.11% | p8; top-fix-4 (`runs/ir.rst` for the method) |
| power | reported at the workload | partition 60.22 mW; die 366.9 mW | p8; top-fix-4 |
| cancel latency | 12 cycles | 11 | bench on RTL, `bench_cancel_latency_cycles` |
| noise loop | 16 cycles | 15 (visibility at D >= 15) | bench run `noise_loop` on RTL |
| throughput | 1 bin per 4 cycles | 4 cycles | bench on RTL, `bench_cycles_per_bin` |
| outline | about 1.6 : 1 | 679.914 x 423.360 um, 1.61 : 1; partition 201.960 x 196.560 um | `scripts/check_floorplan.py` in the same run; die-area goals of the lock met |
| starting utilization | 53% | 53.2% (partition floorplan) | `scripts/check_floorplan.py` in the same run |
| channels between partitions | at most 12 um | 12 um, held by `scripts/check_floorplan.py` | the same run |
| cells | about 26,000 per partition and 12,000 at the top (the specification's estimate) | 75,030 and 20,513 (with 8 and 6 SRAMs beside them), the corrected planned size: every product has a multiplier of its own (Planned size in `doc/plan.rst`) | synthesis of the current RTL in p8 (`runs/status_reset.rst`) |

## Closed and open

Closed:

- **Both levels of the current RTL are signed off.** One `make signoff` on
  a clean checkout of 60ae785 reads **SIGNOFF PASS echo_channel** (28
  checks) on p8 and **SIGNOFF PASS echo_tracker** (29 checks) on top-fix-4,
  and every own script passes: flat timing at the balance point in both
  modes at SS and FF, scan shift through all 5 and 33 chains, the
  four-state reset check, the SLVT check and Vt census, and the floorplan
  check (`runs/status_reset.rst`, `runs/top_eco.rst`,
  `runs/flat_timing.rst`, `runs/scan.rst`). The build folder was kept, and
  every stage was found up to date: the partition's ECO from 88716a4 and the
  top's fix stage from 429bbdc.
- **Status reads during a core reset read 0.** The status crossing clears
  its ring copy while either reset is in force (Status crossing in
  `doc/plan.rst`), so the counters and the top's channel figures read 0
  while a core reset is held. The `reset_status` runs of both benches check
  it, and failed on the RTL before the change (`runs/status_reset.rst`).
  Both levels were made again from synthesis for it: p8 and, on its views,
  top-route-7, top-eco-7 and the fix stage (top-fix-4).
- Both levels were signed off before that change on p7 and top-fix-2
  (`make signoff` at 1507c9f, `runs/top_eco.rst`).
- The top on p7's views: its routing stage takes the placement's long-wire
  buffers out beside the keep-out before global routing (the cure for a
  GRT-0183 stop), and a fix stage on the ECO database (`make fix`, stage
  `6_fix`) buffers partition inputs over the views' transition limit and
  takes the last setup, reset-bound and slew misses by LVT swaps in place.
- The locked limits follow the corrected planned size (150,000 and 42,000
  cells, and the frozen outlines as die-area goals), and `signoff/pending` is
  empty. Planned size in `doc/plan.rst` splits both levels' cells by unit.
- The partition's ECO gives the nets that its clock split makes placement
  estimates over the SPEF, as the top's does (p7).
- The partition's views limit every input pin to the slowest edge that its
  sign-off's driver gives (181.3 ps at SS, 78.9 ps at FF on p8), and the top
  is closed against it (`doc/constraints.rst`).
- The balance point for the SoC is the mean clock arrival at the top's own
  registers, from which every port budget counts (`doc/integration.rst`).
- Make refuses detailed routing without its router's measured peak memory
  free, and logs every stage's wall time to `build/stage_times.log`.
- `make handoff` builds the hand-off views from the final databases, and its
  check passes on top-fix-4 and p8 (`runs/handoff.rst`).
- Every mutant survivor has a test or a proof but `pinn` (below), the
  partition has its own bench, and `EARLY_STARTS` is tested at saturation
  (`runs/mutants.rst`). CI runs its steps side by side (`runs/ci.rst`).
- The hold cells of both levels are counted by the endpoints that they
  serve (`runs/hold_buffers.rst`).

Open:

- **Release 1.0 has not been made.** Four attempts from an empty build
  folder made the partition through its sign-off (SIGNOFF PASS echo_channel,
  with p7's figures) and the top through its clock tree, byte for byte the
  closure run's databases. A fifth got the partition to its ECO stage. Both
  folders were lost when the machine was replaced. The release now follows
  the layout of the current RTL (`runs/release.rst`).
- Two kinds of hold cell at the top come from plain errors and have not been
  reduced: a register-tree skew on the way to the east strip (274 ps at FF in
  top-route-5's tree stage; 56 cells on 35 `core_clk` register endpoints in
  top-fix-1), and 107 HB4 on
  16 `ring_clk` endpoints that keep over 210 ps of slack at FF. Either needs
  the top made again from its tree or routing stage (`runs/hold_buffers.rst`).
- Counted from the mean over every register of the die, flat timing of
  top-eco-5 fails setup by up to 41.5 ps (`ref1_i[8]`). The balance point is
  the top's registers' mean, and the SoC must balance to it.
- The smoothed innovation power `pinn` is computed and written back into the
  state word, but no port, ring register or group record reads it, so its
  mutants survive every bench (DR-19 in `doc/design_review.rst`).
- The partition's timing views give single-valued checks without the 5%
  derate, which the top's ECO covers with more uncertainty at the partitions'
  clock pins and flat timing checks. The views' reset pins carry the
  partition's inside path as a setup arc against its own tree, which the
  reset bound (no clock latency) leaves out, so only flat timing judges the
  reset paths into the partitions (`runs/flat_timing.rst`).
- The hand-off models' early clock-to-output lies up to 47.2 ps later than
  the routed top's at SS on top-fix-4 (`runs/handoff.rst`).
- CI runs side by side in 25 min 50 s (a fresh clone of a522aca, with another
  job beside it), above the aim of 20 minutes. Its floor is the partition's
  placement, 1,226 s of that run. On the machine that replaced that one on
  2026-12-27 it passed at 4cb6d9e in 72 min 24 s, and on a fresh clone of
  15702d8 with an empty HOME, alone on the machine, in 40 min 51 s
  (`runs/ci.rst`).

## Tools

The project needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog 13, SymbiYosys with Yices, KLayout's Python module, Python 3
with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off: only its SIGNOFF
PASS at every level signs the design off.

## Building

Everything is built from the repository root into `build/`.

| command | result |
|---|---|
| `make platform` | `build/platform/`, the kit reduced to RVT and LVT |
| `make synth LEVEL=echo_channel` | `build/echo_channel/1_synth.v` and its cell counts |
| `make size-breakdown LEVEL=...` | the level's synthesized cells by unit (multipliers, registers, the rest) in `build/size/LEVEL/` |
| `make flow-place LEVEL=echo_channel` | synthesis, floorplan, power grid and placement |
| `make early LEVEL=...` | sign-off's early run on the placed partition or the top's netlist |
| `make function` | sign-off's design, bench, coverage and mutant checks of both levels |
| `make views LEVEL=echo_channel` | the partition's LEF and one Liberty view a corner, for the top |
| `make place LEVEL=echo_tracker` | the top through placement, with the partition's views |
| `make cts route finish eco` | clock tree, routing, final database with SPEF, netlist and GDS, and the ECO stage |
| `make fix LEVEL=echo_tracker` | the top's fix stage on its ECO database (`6_fix`), the top's final stage |
| `make floorplan-check`, `make groute-check` | the project's floorplan and scan check, and the top's global-route check |
| `make xcheck` | the four-state reset simulation of both levels in Icarus |
| `make scan-sim` | the scan shift simulation of every chain of both levels |
| `make check-slvt vt-census` | the project's own Vt checks on whatever is built |
| `make flat-timing FLAT_STAGE=...` | flat timing of the whole die in OpenSTA from both levels' databases of one stage |
| `make hold-cells HOLD_DB=...` | the hold cells of one database by master and by the endpoints that they serve (`runs/hold_buffers.rst`) |
| `make ir-sources` | the IR analysis's feed points of both levels, from the placed top |
| `make signoff` | both levels from a clean checkout through the ECO stage (the top through its fix stage), then `signoff run` on each level (`SIGNOFF_RUN_JOBS` jobs each, 6 by default) and the project's own scripts; independent steps run side by side (hours, outside CI) |
| `make handoff` | the hand-off views of both levels from the final databases into `build/handoff/`, and their check (`make handoff-check`) |
| `make die-picture` | `runs/echo_tracker_die.png` from the hand-off GDS |
| `make stage-times` | the wall time of each stage and sign-off step in `build/stage_times.log`, as a table (`build/stage_times.rst`) |
| `make formal` | the SymbiYosys proofs of the mutants that no bench can show (`tests/formal`) |
| `make ci` | everything that runs on every landing |

`LEVEL` is `echo_channel` (the default) or `echo_tracker`. OpenROAD stages run
with `THREADS=4` unless told otherwise, and every routed result in `runs/` was
made with `THREADS=8`, since a run repeats exactly only at a fixed thread
count. A stage with detailed routing starts only with its router's measured
peak memory free (31 GB for the partition, 19 GB for the top). A stage runs again when the content of one of its inputs
changes, and its log goes to `build/LEVEL/logs/`.

## Tests

The test command is `bash .ci/run`. It installs the Python packages that the
project imports and runs `make ci`, whose independent steps run side by side
(`runs/ci.rst`): the tests (`pytest`), the four-state reset check, the proofs
of the mutants that no bench can show (`make formal`), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow
through placement, `signoff run --early` on the placed partition and on the
top's netlist, the floorplan and scan check, and the Vt checks. The partition
has its own bench (`tb/echo_channel_tb.sv`), which checks every group record
against the model, and both levels have a run that takes `EARLY_STARTS` into
saturation. Sign-off runs both as extra benches. Both benches have a
`reset_status` run that reads every counter, and at the top every channel
figure, while a core reset is held, from power-up and after traffic.
