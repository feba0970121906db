#!/usr/bin/env python3
"""HyperRAM read training coverage over the round-trip phase, per capture scheme."""
import math

# terms of the HyperRAM read budget (doc/timing_budgets.rst)
EYE_BEFORE_CAPTURE = 2.70 - 0.20 - 0.12 - 0.10 - 0.40   # tDV less board, buffers, DELAYFs, clock
IDDR_APERTURE = 0.57        # IDDRX1F set-up and hold
FABRIC_APERTURE = 1.07      # limit of the read-capture skew check, flop set-up, hold and skew
EYE = EYE_BEFORE_CAPTURE - IDDR_APERTURE
FABRIC_EYE = EYE_BEFORE_CAPTURE - FABRIC_APERTURE
BIT = 5.0           # ns, the eye repeats every bit time
TAP = 0.025         # ns a DELAYF step
TAPS = 128
LOSS = 0.03 + 0.02 + 0.17   # rounding, drift, supply noise, each side
MIN_RUN = 4
STEPS = 5000


def best_run(start, phase, eye):
    best = None
    for k in range(-2, 3):
        low = start + k * BIT - phase
        high = low + eye
        first = max(0, math.ceil(low / TAP - 1e-9))
        last = min(TAPS - 1, math.floor(high / TAP + 1e-9))
        length = last - first + 1
        if length < MIN_RUN:
            continue
        tap = (first + (length - 1) // 2) * TAP
        margin = min(tap - low, high - tap) - LOSS
        whole = low >= 0 and high <= (TAPS - 1) * TAP
        if best is None or length > best[0]:
            best = (length, margin, whole)
    return best


def evaluate(name, phases, eye=EYE):
    no_run = whole = negative = 0
    worst = math.inf
    for step in range(STEPS):
        start = BIT * step / STEPS
        found = [run for run in (best_run(start, phase, eye) for phase in phases) if run]
        if not found:
            no_run += 1
            continue
        chosen = max(found, key=lambda run: run[0])
        whole += any(run[2] for run in found)
        worst = min(worst, chosen[1])
        negative += chosen[1] < 0
    print(f"{name:44s} {100 * no_run / STEPS:6.1f} {100 * whole / STEPS:6.1f} "
          f"{100 * negative / STEPS:6.1f} {worst:+7.2f}")


print(f"{'capture scheme':44s} {'no run':>6s} {'whole':>6s} {'m < 0':>6s} {'worst':>7s}")
evaluate("hr_clk and hr_clk90 in fabric (as built)", [0.0, 2.5], FABRIC_EYE)
evaluate("same, with the IDDRX1F's set-up and hold", [0.0, 2.5])
evaluate("IDDRX1F on hr_clk alone", [0.0])
evaluate("hr_clk inverted beside it", [0.0, 5.0])
evaluate("CK 0.05 ns later, all the write hold allows", [0.0, 0.05])
evaluate("four phases 1.25 ns apart", [0.0, 1.25, 2.5, 3.75], FABRIC_EYE)


def worst_margin(aperture):
    worst = math.inf
    for step in range(STEPS):
        start = BIT * step / STEPS
        found = [run for run in (best_run(start, phase, EYE_BEFORE_CAPTURE - aperture) for phase in (0.0, 2.5)) if run]
        if not found:
            return -math.inf
        worst = min(worst, max(found, key=lambda run: run[0])[1])
    return worst


widest = FABRIC_APERTURE
while worst_margin(widest + 0.01) >= 0:
    widest += 0.01
print(f"widest capture aperture that keeps a margin in every phase: {widest:.2f} ns")
