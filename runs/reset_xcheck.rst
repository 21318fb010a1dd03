Four-state reset check
======================

``scripts/reset_xcheck.py`` simulates the RTL of each level in Icarus 13 with
every register unknown at time 0, both resets asserted for their minimum
length (16 ``core_clk`` and 4 ``ring_clk`` cycles), and all inputs idle. After
the first release it applies a core reset alone, a ring reset alone and both
together in each release order, and samples every control output on each
falling edge of ``core_clk``. Data outputs are judged only while their valid
is high. Each level runs twice, core reset released first and ring reset
released first.

First run (commit 7096248)
--------------------------

::

    PASS echo_channel core_first: 6427 samples, no unknown control output
    PASS echo_channel ring_first: 6429 samples, no unknown control output
    FAIL echo_tracker core_first: out0_sym_start ... out5_sym_start unknown from 78 ns

The partition resets its own ``out_sym_start`` and holds it low outside
valid. The top carried it through its two output stages in the clock-gated
data register of ``stream_stage``, which has no reset, so each channel's pin
stayed unknown until that channel's first cancelled bin.

Fix: ``stream_stage`` takes an optional flag bit that travels beside valid in
a reset register and is cleared outside valid, and the output stages carry
``sym_start`` there.

After the fix (commit bf7b63c)
------------------------------

::

    PASS echo_tracker core_first: 6427 samples, no unknown control output
    PASS echo_tracker ring_first: 6429 samples, no unknown control output
    xcheck: 4 passed, 0 failed

The bench passed at both levels after the change. The check was seen to fail
on a bad input: with ``--define XCHECK_OPEN_CORE_RESET`` the partition's core
reset pin is left open and the check fails on ``stat_valid`` and
``stat_last``. An open ring reset is not caught, because with idle inputs the
ring outputs follow the defined ``ring_in_valid``.
