"""Writes the mutated copies of RTL modules that the proofs compare with the originals."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# Each mutant is the one that sign-off's mutant check reported, written by
# hand: the file, the module, and the text that it replaces.
MUTANTS = {
    "record_valid": (
        "rtl/stats_channel.sv", "stats_channel",
        "    if (core_reset) begin\n"
        "      record_valid <= 1'b0;\n"
        "    end else begin\n"
        "      record_valid <= stat_valid && stat_last;\n"
        "    end\n",
        "    record_valid <= stat_valid && stat_last;\n",
    ),
    # Not equivalent: it applies a copy that arrives in the cycle of the first close after
    # initialization one symbol early. tests/test_copy_race.py fails with it (RACE_SEQUENCER).
    "pending_init": (
        "rtl/channel_sequencer.sv", "channel_sequencer",
        "      pending <= (pending & ~apply) | (config_load & ~initializing);\n",
        "      pending <= (pending & ~apply) | config_load;\n",
    ),
    "run_bins": (
        "rtl/noise_statistics.sv", "noise_statistics",
        "      run_bins <= run_bins + COUNT_BITS'(1);\n",
        "      run_bins <= (run_bins ^ COUNT_BITS'(32)) + COUNT_BITS'(1);\n",
    ),
    # Not a survivor: a change of the power sums, which the top must show. The
    # proof of run_bins runs with it in place of run_bins and has to fail.
    "sum_pref": (
        "rtl/noise_statistics.sv", "noise_statistics",
        "      sum_pref <= sum_pref + SUM_BITS'(a_c8);\n",
        "      sum_pref <= (sum_pref ^ SUM_BITS'(1)) + SUM_BITS'(a_c8);\n",
    ),
    "p12_bound": (
        "rtl/kalman_predict.sv", "kalman_predict",
        "  assign p12_bound = (p11p_c4 < p22p_c4) ? p11p_c4 : p22p_c4;\n",
        "  assign p12_bound = (p11p_c4 < p22p_c4) ? (p11p_c4 ^ 15'h200) : p22p_c4;\n",
    ),
}


def write(name, out, module_name=None):
    path, module, old, new = MUTANTS[name]
    text = (ROOT / path).read_text()
    header = f"module {module}\n" if f"module {module}\n" in text else f"module {module} "
    if text.count(old) != 1 or text.count(header) != 1:
        sys.exit(f"{name}: {path} no longer holds the text that the mutant replaces")
    module_name = module_name or f"{module}_{name}"
    text = text.replace(old, new).replace(header, f"module {module_name}{header[-1]}")
    target = Path(out) / f"{module_name}.sv"
    target.write_text(f"// {path} with the {name} mutant, written by tests/formal/mutants.py\n" + text)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--module", help="module name of the copy, when one mutant is written")
    parser.add_argument("names", nargs="+", choices=sorted(MUTANTS))
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    if arguments.module and len(arguments.names) != 1:
        sys.exit("--module names the copy of a single mutant")
    for name in arguments.names:
        print(write(name, arguments.out, arguments.module))


if __name__ == "__main__":
    main()
