# Bel-Eland echo tracker

The echo tracker cancels the upstream echo of the six full-duplex channels of a
DOCSIS 4.0 node in the frequency domain. Each receive bin from the FFT has its
echo predicted from the aligned reference bin and a per-subcarrier Kalman
estimate, and the prediction is subtracted before the bin goes to the OFDMA
demodulator. The design is six hardened `echo_channel` partitions under the
`echo_tracker` top, on ASAP7 with RVT and LVT cells only (no SLVT), at 900 MHz.
The specification is `doc/plan.rst`.

There is no layout picture yet, because no level has been routed. The design is
not signed off.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, `core_clk` | 1,111 ps at SS | -391 ps | synthesized partition, ideal clocks, no wires |
| setup, `ring_clk` | 20 ns at SS | met | synthesized partition, ideal clocks, no wires |
| hold, SS and FF | met | not measured | |
| SLVT cells | 0 at every level | 0 | synthesized netlists, `scripts/check_slvt.py` |
| RVT share of cells | at least 30% per level | 91.4% partition, 94.4% top | placed partition and synthesized top, `scripts/vt_census.py` |
| static IR drop | 2.5% per rail | not measured | |
| cancel latency | 12 cycles | 11 | bench on RTL |
| throughput | 1 bin per 4 cycles | 4 cycles | bench on RTL |
| cells | about 26,000 per partition, 12,000 top | 71,451 and 19,239 | synthesis |

## Building

Everything is built from the repository root into `build/`, with the installed
Yosys, OpenROAD, KLayout and `signoff`.

| command | result |
|---|---|
| `make platform` | `build/platform/`, the kit reduced to RVT and LVT |
| `make synth LEVEL=echo_channel` | `build/echo_channel/1_synth.v` and its cell counts |
| `make flow-place LEVEL=echo_channel` | synthesis, floorplan, power grid and placement |
| `make early LEVEL=...` | sign-off's early run on the placed partition or the top's netlist |
| `make function` | sign-off's design and bench checks of both levels |
| `make check-slvt vt-census` | the project's own Vt checks on whatever is built |
| `make ci` | all of the above that runs on every landing |

`LEVEL` is `echo_channel` (the default) or `echo_tracker`. OpenROAD stages run
with `THREADS=4` unless told otherwise, since a run repeats exactly only at a
fixed thread count. A stage runs again when the content of one of its inputs
changes, and its log goes to `build/LEVEL/logs/`.

## Tests

`bash .ci/run` is the landing check. It installs the Python packages that the
project imports and runs `make ci`, which takes the model tests (`pytest`), the
bench on the RTL, the partition's flow through placement, the early sign-off
runs, the floorplan and scan check, and the Vt checks.
