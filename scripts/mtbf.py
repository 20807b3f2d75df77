#!/usr/bin/env python3
import argparse
import math
import sys

# FLIP-FLOP AT SS (0.63 V, 100 C), DFFHQNx1_ASAP7_75t_R
# tau from a transient sweep of the kit's extracted netlist of the cell in ngspice with the SS
# BSIM-CMG models and 1 fF load, data edge stepped towards the metastable point: the clock to QN
# delay grows by 20.3 ps (data rising) and 20.6 ps (data falling) per factor e, fitted from 0.1 ps to
# 1e-6 ps before that point. The window is the largest setup plus hold in the SS Liberty tables for
# data and clock slews up to 80 ps (19.4 ps and 29.3 ps at 80 ps), rounded up.
TAU_PS = 21.0
WINDOW_PS = 50.0
SETUP_PS = 35.0          # largest setup in the same tables up to 80 ps slew
CLOCK_TO_Q_PS = 135.0    # clock to QN at 80 ps clock slew and 5.8 fF, taken off the settling time
SKEW_PS = 60.0           # skew limit within a domain

# CLOCKS
QUARTER_MHZ = 337.5
REG_MHZ = 100.0

# SYNCHRONIZERS: name, stages, sampling clock, data clock
SYNCHRONIZERS = [
    ("request to the quarter domain", 2, QUARTER_MHZ, REG_MHZ),
    ("answer to clk_reg", 2, REG_MHZ, QUARTER_MHZ),
    ("quarter domain reset to clk_reg", 2, REG_MHZ, QUARTER_MHZ),
]

PORTS_PER_CHIP = 4
TARGET_YEARS = 1.0e9
SECONDS_PER_YEAR = 365.25 * 24 * 3600


# MTBF = exp(Ts / tau) / (Tw * fc * fd) and 1 / MTBF summed over the synchronizers, as in "MTBF Flow
# Based on SpyGlass CDC" (SNUG China 2017), section 3, MTBF calculation. Ts is the sampling period
# less setup and skew, here also less the clock to Q of the first stage.
def log10_mtbf_years(stages, sample_mhz, data_mhz, tau_ps):
    period_ps = 1.0e6 / sample_mhz
    settle_ps = (stages - 1) * (period_ps - SETUP_PS - SKEW_PS - CLOCK_TO_Q_PS)
    window_s = WINDOW_PS * 1.0e-12
    rate = window_s * sample_mhz * 1.0e6 * data_mhz * 1.0e6
    log10_seconds = settle_ps / tau_ps / math.log(10.0) - math.log10(rate)
    return log10_seconds - math.log10(SECONDS_PER_YEAR)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tau", type=float, default=TAU_PS, help="time constant in ps")
    tau_ps = parser.parse_args().tau
    total = 0.0
    floor = None
    print(f"tau {tau_ps} ps, window {WINDOW_PS} ps, setup {SETUP_PS} ps, clock to Q {CLOCK_TO_Q_PS} ps, skew {SKEW_PS} ps")
    for name, stages, sample_mhz, data_mhz in SYNCHRONIZERS:
        value = log10_mtbf_years(stages, sample_mhz, data_mhz, tau_ps)
        floor = value if floor is None else min(floor, value)
        print(f"{name}: {stages} stages, {sample_mhz} MHz sampling {data_mhz} MHz data, MTBF 1e{value:.1f} years")
    # The smallest term dominates the sum of failure rates; the others are added relative to it.
    for name, stages, sample_mhz, data_mhz in SYNCHRONIZERS:
        total += 10.0 ** (floor - log10_mtbf_years(stages, sample_mhz, data_mhz, tau_ps))
    block = floor - math.log10(total)
    chip = block - math.log10(PORTS_PER_CHIP)
    print(f"block MTBF 1e{block:.1f} years, chip of {PORTS_PER_CHIP} ports 1e{chip:.1f} years, target {TARGET_YEARS:.0e} years")
    if chip < math.log10(TARGET_YEARS):
        print("FAIL: below the target")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
