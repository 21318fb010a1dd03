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

The picture is the routed partition after its ECO stage (run p6): the eight
state-bank SRAMs in four face-to-face pairs along the north edge, and the logic
band below, coloured by unit, under the power straps. `make signoff` ran on a
clean checkout (the build folder kept, so stages whose inputs were unchanged
stood): it made the partition's ECO stage by `make`, both sessions, and its
views (p6), and sign-off on it reads **SIGNOFF PASS echo_channel** (28
checks, `runs/channel_eco.rst`). p6's Liberty views differ from p5's, so the
same run made the top again from its floorplan (top-route-5,
`runs/top_route.rst`) and its ECO stage (top-eco-3, `runs/top_eco.rst`). That
sign-off missed setup at three scan inputs by up to 21.4 ps, because the
ECO's hold uncertainty at the partitions' clock pins had replaced the setup
uncertainty there. With that fixed, the top's ECO stage ran again by `make`
(top-eco-4), and a second `make signoff` on a clean checkout of the fix
(cb06483) signed the partition off again (SIGNOFF PASS). The top's sign-off
in it passed 26 checks, slack (setup +8.4 ps at SS, hold +4.4 ps at FF),
electrical, drc, lvs and routing among them, but power, ir and levels could
not run: the partition's sign-off beside it was rewriting the report that
they read. The target now runs the top's sign-off after the partition's
(a01a34e). Run in that order on a clean checkout of a01a34e, the top's
sign-off of every check reads **SIGNOFF PASS echo_tracker** (29 checks). Both
levels are signed off.

Flat timing of the whole die had then missed setup by 89.4 ps on the scan
inputs into the partitions. Most of that (78 ps) was the script's own
reference for the port budgets, the mean over every register of the die,
where sign-off at the top counts from the top's registers; the script now
counts as sign-off does (`runs/flat_timing.rst`). The rest came from the
top's ECO stage, whose hold repair had timed the chains' new nets with no
wire and put a delay cell on 26 scan inputs. With that fixed, the ECO stage
ran again by `make` (top-eco-5, `runs/top_eco.rst`), and `make signoff` on a
clean checkout of ed5ec69 signed both levels off again, with every own
check passing, flat timing included.

The RTL is frozen (see RTL freeze in `doc/plan.rst`), with the partition
outline fixed at 201.960 x 196.560 um and the die at 679.914 x 423.360 um.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The one change since came from sign-off's rtl check.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `core_clk`, partition | 1,111 ps at SS with OCV | +0.67 ps (sign-off's slack, SIGNOFF PASS, in each `make signoff` run: 0f200f0, cb06483, ed5ec69); +0.7 ps in the flow after the ECO | p6: ECO stage by `make` in `make signoff` at 0f200f0, sign-off again at cb06483 (`runs/channel_eco.rst`) |
| setup, `core_clk` and `ring_clk`, top | 1,111 ps and 20 ns at SS | +13.0 ps (sign-off's slack, `core_reset_n` into a clock gate enable; scan inputs into the partitions +67.4 ps); -150.6 ps before the ECO; +8.4 ps on top-eco-4 | top-eco-5, ECO stage by `make` at ed5ec69 on top-route-5, sign-off in `make signoff` at ed5ec69 (SIGNOFF PASS) (`runs/top_eco.rst`) |
| hold, SS and FF | met | partition: +4.96 ps at FF (sign-off's slack, p6); top: +4.0 ps at FF (sign-off's slack; -20.0 ps before the ECO) | p6; top-eco-5 |
| DRC and LVS | no class of error beyond a stock block's | partition: routing, drc and lvs pass on p6; top: routing, drc (585 of 2,924 windows) and lvs pass on top-eco-5 | p6 (`runs/channel_eco.rst`); top-eco-5 (`runs/top_eco.rst`) |
| SLVT cells | 0 at every level | 0 in every netlist, DEF and GDS of the partition (p6) and the top (top-route-5 and top-eco-5), no shape on 97/0 | `scripts/check_slvt.py` in `make signoff` at ed5ec69 |
| RVT share of cells | at least 30% per level | partition 93.6% (p6), top 84.0% (top-eco-5), netlist and DEF | `scripts/vt_census.py` in `make signoff` at ed5ec69 |
| static IR drop | 2.5% per rail (partition 0.5%, top 2.0%) | partition VDD 0.316%, VSS 0.281% (p6, as on p5); top VDD 1.24% (8.7 mV), VSS 1.11% on top-eco-5, each partition at its own sign-off's 60.25 mW | p6; top-eco-5 (`runs/top_eco.rst`) |
| cancel latency | 12 cycles | 11 | bench on RTL, `bench_cancel_latency_cycles` |
| noise loop | 16 cycles | 15 (visibility at D >= 15) | bench run `noise_loop` on RTL |
| throughput | 1 bin per 4 cycles | 4 cycles | bench on RTL, `bench_cycles_per_bin` |
| outline | about 1.6 : 1 | 679.914 x 423.360 um, 1.61 : 1 | top-place-7 |
| starting utilization | 53% | 53.3% (partition floorplan) | place-7 |
| channels between partitions | at most 12 um | 12 um, held by `scripts/check_floorplan.py` | top-place-7 |
| cells | about 26,000 per partition, 12,000 top | 74,971 (changed RTL) and 20,563 | p5 and top-place-7 synthesis |

The cell counts are far above the estimates, with NOISE_GROUPS at 16, the end
of its range nearest to them, because every product has a multiplier of its
own. Planned size in `doc/plan.rst` splits them by unit, and
`runs/synthesis.rst` records the run.

## Open items

Open items are listed in `signoff/pending`. The locked limits give cell
figures (52,000 and 24,000) twice the specification's estimates, and the
lock is kept unchanged.

Flat timing counts the port budgets from the top's registers, as sign-off
does at the top. Counted from the mean over every register of the die
(`FLAT_DIE_MEAN=1`), which lies 78 ps later at SS, every input budget is
78 ps shorter. Run so on top-eco-5 (func at SS, by hand after
`make signoff` at ed5ec69), flat timing fails: the reference inputs miss by
up to 41.5 ps (`ref1_i[8]`) and `scan_in[28]` into `u_channel5` by 35.8 ps.
Which reference the SoC's clock tree will give the die's ports is for its
integration to confirm.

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
| `make size-breakdown LEVEL=...` | the level's synthesized cells by unit (multipliers, registers, the rest) in `build/size/LEVEL/` |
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
| `make hold-cells HOLD_DB=...` | the hold cells of one database by master and by the endpoints that they serve (`runs/hold_buffers.rst`) |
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
