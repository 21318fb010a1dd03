# Bel-Eland echo tracker

The echo tracker cancels the upstream echo of the six full-duplex channels of a
DOCSIS 4.0 node in the frequency domain. Each receive bin from the FFT has its
echo predicted from the aligned reference bin and a per-subcarrier Kalman
estimate of the echo coefficient, and the prediction is subtracted before the
bin goes to the OFDMA demodulator. The design is six hardened `echo_channel`
partitions under the `echo_tracker` top, on ASAP7 with RVT and LVT cells only
(no SLVT), at 900 MHz. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![placed echo_channel](runs/echo_channel_place.png)

The picture is the placed partition of run place-3: the eight state-bank SRAMs
in four face-to-face pairs along the north edge, and the logic band below,
coloured by unit. No level has been routed yet, and the design is **not signed
off**.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `core_clk`, partition | 1,111 ps at SS with OCV | -70.1 ps WNS after placement, ideal clocks | place-3 (`runs/channel_place.rst`) |
| setup, `ring_clk` | 20 ns at SS | met after placement | place-3 |
| setup, top | 1,111 ps at SS | not measured (top not placed) | |
| hold, SS and FF | met | not measured (no clock tree) | |
| SLVT cells | 0 at every level | 0 in both netlists | `scripts/check_slvt.py` on the place-3 netlist and the top's |
| RVT share of cells | at least 30% per level | 87.0% partition, 94.4% top | `scripts/vt_census.py`, place-3 netlist and synth-top-1 |
| static IR drop | 2.5% per rail | not measured | |
| cancel latency | 12 cycles | 11 | bench on RTL, `bench_cancel_latency_cycles` |
| noise loop | 16 cycles | 15 (visibility at D >= 15) | bench run `noise_loop` on RTL |
| throughput | 1 bin per 4 cycles | 4 cycles | bench on RTL, `bench_cycles_per_bin` |
| cells | about 26,000 per partition, 12,000 top | 75,344 and 19,239 | place-3 and synth-top-1 synthesis |
| channels between partitions | at most 12 um | 12 um in the floorplan scripts | not placed at the top yet |

The cell counts are far above the estimates, with NOISE_GROUPS at 16, the end
of its range nearest to them. `runs/synthesis.rst` explains why.

## Open items

Open items are listed in `signoff/pending`. The main ones: placed setup slack of
the partition (-70.1 ps against the trial goal of -56 ps), the top's placement,
clock trees, routing, GDS, and a full `make signoff` at both levels, none of
which has run. The locked limits give cell figures (52,000 and 24,000) twice
the specification's estimates; the lock is kept unchanged.

## Tools

The project needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, KLayout's Python module, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS at every level signs the design
off.

## Building

Everything is built from the repository root into `build/`.

| command | result |
|---|---|
| `make platform` | `build/platform/`, the kit reduced to RVT and LVT |
| `make synth LEVEL=echo_channel` | `build/echo_channel/1_synth.v` and its cell counts |
| `make flow-place LEVEL=echo_channel` | synthesis, floorplan, power grid and placement |
| `make early LEVEL=...` | sign-off's early run on the placed partition or the top's netlist |
| `make function` | sign-off's design, bench and mutant checks of both levels |
| `make check-slvt vt-census` | the project's own Vt checks on whatever is built |
| `make ci` | all of the above that runs on every landing |

`LEVEL` is `echo_channel` (the default) or `echo_tracker`. OpenROAD stages run
with `THREADS=4` unless told otherwise, since a run repeats exactly only at a
fixed thread count. A stage runs again when the content of one of its inputs
changes, and its log goes to `build/LEVEL/logs/`.

## Tests

The test command is `bash .ci/run`. It installs the Python packages that the
project imports and runs `make ci`: the model tests (`pytest`), `signoff run
--only lock,design,bench,mutants` at both levels, the partition's flow through
placement, `signoff run --early` on the placed partition and on the top's
netlist, the floorplan and scan check, and the Vt checks.
