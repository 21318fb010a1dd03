# Bel-Eland echo tracker

The echo tracker cancels the upstream echo of the six full-duplex channels of a
DOCSIS 4.0 node in the frequency domain. Each receive bin from the FFT has its
echo predicted from the aligned reference bin and a per-subcarrier Kalman
estimate of the echo coefficient, and the prediction is subtracted before the
bin goes to the OFDMA demodulator. The design is six hardened `echo_channel`
partitions under the `echo_tracker` top, on ASAP7 with RVT and LVT cells only
(no SLVT), at 900 MHz. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`.

![routed echo_channel](runs/echo_channel_route.png)

The picture is the routed partition after its ECO stage (run p5): the eight
state-bank SRAMs in four face-to-face pairs along the north edge, and the logic
band below, coloured by unit, under the power straps. The partition of the
frozen RTL, with the one change that sign-off's rtl check called for (RTL
freeze in `doc/plan.rst`), was built by `make` through the first session of
its ECO stage (p5), and the stage's second session then ran by hand on that
database. Sign-off on it reads **SIGNOFF PASS echo_channel** (28 checks,
`runs/channel_eco.rst`). The top was routed from its committed scripts with
p5's views (top-route-4, `runs/top_route.rst`), and its ECO stage then ran
on that database (top-eco-2, `runs/top_eco.rst`): it rebuilds buffer chains
that wandered between channels, buffers the nets into the partitions' pins
and repairs hold with a margin for what the views leave out. Sign-off on
the top's final stage reads SIGNOFF OPEN: 27 checks pass, drc and lvs among
them, and two stay open, output setup at two scan outputs (-24.4 ps at
`scan_out[22]`) and data slew at 12 pins. The design is **not signed off**.

The RTL is frozen (see RTL freeze in `doc/plan.rst`), with the partition
outline fixed at 201.960 x 196.560 um and the die at 679.914 x 423.360 um.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The one change since came from sign-off's rtl check.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `core_clk`, partition | 1,111 ps at SS with OCV | +0.4 ps (sign-off's slack, SIGNOFF PASS); -28.7 ps routed, -15.7 ps after the ECO's first session | p5: route-3 and ECO first session by `make` at ddbfac8, second session by hand at 92ce243 (`runs/channel_eco.rst`) |
| setup, `core_clk` and `ring_clk`, top | 1,111 ps and 20 ns at SS | -24.4 ps at 2 of 312 output endpoints (`scan_out[22]` and `[27]`, sign-off's slack); every register and input path met; -211.8 ps at a scan output and -71.3 ps at the `rx5_i` inputs before the ECO | top-eco-2, ECO stage of 252134f on top-route-4 (`runs/top_eco.rst`) |
| hold, SS and FF | met | partition: +3.6 ps at FF (sign-off's slack, p5); top: +5.0 ps (sign-off's slack, every corner; -11.2 ps at FF before the ECO) | p5; top-eco-2 |
| DRC and LVS | no class of error beyond a stock block's | partition: routing, drc (84 of 420 windows) and lvs pass on p5; top: routing, lvs and drc (585 of 2,924 windows) pass on top-eco-2 | p5 (`runs/channel_eco.rst`); top-eco-2 (`runs/top_eco.rst`) |
| SLVT cells | 0 at every level | 0 in every netlist, DEF and GDS of the partition (p5) and the top (top-route-4 and top-eco-2), no shape on 97/0 | `scripts/check_slvt.py`, p5 and top-eco-2 |
| RVT share of cells | at least 30% per level | partition 93.6% (p5), top 83.7% (top-eco-2), netlist and DEF | `scripts/vt_census.py`, p5 and top-eco-2 |
| static IR drop | 2.5% per rail (partition 0.5%, top 2.0%) | partition VDD 0.316%, VSS 0.281% (p5, as on r2, eco-3 and eco-4); top 1.29% (9.0 mV, sign-off's worst rail) on top-eco-2 and 1.24% on top-route-4, each partition at p5's 60.25 mW, about 1.56% and 1.52% to a partition's cells on top-route-4 | p5; top-eco-2 (`runs/top_eco.rst`); top-route-4, trial top5-rest (`runs/ir.rst`) |
| cancel latency | 12 cycles | 11 | bench on RTL, `bench_cancel_latency_cycles` |
| noise loop | 16 cycles | 15 (visibility at D >= 15) | bench run `noise_loop` on RTL |
| throughput | 1 bin per 4 cycles | 4 cycles | bench on RTL, `bench_cycles_per_bin` |
| outline | about 1.6 : 1 | 679.914 x 423.360 um, 1.61 : 1 | top-place-7 |
| starting utilization | 53% | 53.3% (partition floorplan) | place-7 |
| channels between partitions | at most 12 um | 12 um, held by `scripts/check_floorplan.py` | top-place-7 |
| cells | about 26,000 per partition, 12,000 top | 74,971 (changed RTL) and 20,563 | p5 and top-place-7 synthesis |

The cell counts are far above the estimates, with NOISE_GROUPS at 16, the end
of its range nearest to them. `runs/synthesis.rst` explains why.

## Open items

Open items are listed in `signoff/pending`. The main ones: the partition
passes sign-off (p5), but its ECO stage has no stamp, since the stage's
second session failed under make and its rewrite ran by hand, so a `make
eco` runs both sessions again. The top's final stage (top-eco-2) misses
output setup at two scan outputs by up to 24.4 ps and the data slew limit at
12 pins. Flat timing of the whole die (own script) misses setup by up to
117.6 ps in the functional mode on the scan inputs into the partitions, which
the views show met. A `make signoff` from a clean checkout has not run. The locked limits give cell figures (52,000 and 24,000) twice the
specification's estimates, and the lock is kept unchanged.

## Tools

The project needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog 13, KLayout's Python module, Python 3 with pytest, the ASAP7 platform of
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
| `make function` | sign-off's design, bench, coverage and mutant checks of both levels |
| `make views LEVEL=echo_channel` | the partition's LEF and one Liberty view a corner, for the top |
| `make place LEVEL=echo_tracker` | the top through placement, with the partition's views |
| `make cts route finish eco` | clock tree, routing, final database with SPEF, netlist and GDS, and the ECO stage |
| `make floorplan-check`, `make groute-check` | the project's floorplan and scan check, and the top's global-route check |
| `make xcheck` | the four-state reset simulation of both levels in Icarus |
| `make scan-sim` | the scan shift simulation of every chain of both levels |
| `make check-slvt vt-census` | the project's own Vt checks on whatever is built |
| `make flat-timing FLAT_STAGE=...` | flat timing of the whole die in OpenSTA from both levels' databases of one stage |
| `make ir-sources` | the IR analysis's feed points of both levels, from the placed top |
| `make signoff` | both levels from a clean checkout through the ECO stage, then `signoff run` on each level (`SIGNOFF_RUN_JOBS` jobs each, 6 by default) and the project's own scripts; independent steps run side by side (hours, outside CI) |
| `make ci` | everything that runs on every landing |

`LEVEL` is `echo_channel` (the default) or `echo_tracker`. OpenROAD stages run
with `THREADS=4` unless told otherwise, since a run repeats exactly only at a
fixed thread count. A stage runs again when the content of one of its inputs
changes, and its log goes to `build/LEVEL/logs/`.

## Tests

The test command is `bash .ci/run`. It installs the Python packages that the
project imports and runs `make ci`: the model tests (`pytest`), the four-state
reset check, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through placement, `signoff run --early` on the placed partition and on the top's
netlist, the floorplan and scan check, and the Vt checks.
