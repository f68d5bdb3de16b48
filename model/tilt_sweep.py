#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tilt_sweep.py    CENELEC-A guards of releases 1.0 and 1.1 against line tilt
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import math

import numpy as np

import correlator
import generate_cases
import ocotillo_model
import preambles
import prototype

GUARDS = ("1.0", "1.1")
PHASE = {"CENA": 0, "CENB": 1}

# Part 1: tilts in dB and seeds of the noise
TILTS = range(0, 21)
TILT_SEEDS = tuple(range(31, 39))

# Part 2: channel 1 over channel 2 noise, in dB of the preamble's RMS over the
# noise's RMS, and seeds
EDGE_BAND = generate_cases.EDGE_BAND
EDGE_LEVELS_DB = (4, 6, 7, 7.5, 8, 8.5, 9, 9.5, 10, 12)
EDGE_SEEDS = tuple(range(41, 51))

COEFFICIENTS = None


def stimulus(plan, syncp, seed, interferer_rms=None):
    """The preamble of PLAN on its phase at the reset values, noise on every phase."""
    lag = generate_cases.lag_of({}, plan)
    wave = generate_cases.preamble(syncp)
    frames = len(wave) // generate_cases.FRAME_SAMPLES + 2 * lag + 64
    total = frames * generate_cases.FRAME_SAMPLES
    generator = np.random.default_rng(seed)
    rows = [generator.normal(0.0, generate_cases.NOISE_RMS, total) for _ in range(3)]
    phase = PHASE[plan]
    rows[phase] = rows[phase] + preambles.place(total, wave, 0) * generate_cases.PREAMBLE_RMS
    if interferer_rms is not None:
        rows[phase] = rows[phase] + generate_cases.band_noise(total, EDGE_BAND, interferer_rms, generator)
    return generate_cases.conversions(rows)


def run(adc, phase, qualified_band):
    """Events of both guards, Pe(A) and Pe(B) summed over the frames in which
    band QUALIFIED_BAND of PHASE is QUALIFIED (1.1 guard), and the highest
    Pe(A) over the Pe(B) of the previous frame in a frame where CENELEC-A of
    PHASE meets the reversal condition without the guards."""
    global COEFFICIENTS
    if COEFFICIENTS is None:
        COEFFICIENTS = prototype.design()
    datapath = ocotillo_model.Datapath({}, COEFFICIENTS, generate_cases.notch_sections(), "1.1")
    detectors = {"1.1": datapath.detector,
                 "1.0": correlator.PreambleCorrelator(ocotillo_model.register_values({}, "1.0"), "1.0")}
    events = {guard: [] for guard in GUARDS}
    energy = [0, 0]
    peak = 0.0
    config = detectors["1.1"].bands[0]
    samples = generate_cases.FRAME_SAMPLES
    for frame in range(len(adc) // samples):
        previous_energy_b = detectors["1.1"].energy[phase][1]
        data, frame_events = datapath.frame(adc[frame * samples:(frame + 1) * samples])
        events["1.1"] += frame_events
        for frame_offset, bin_phase, words in data:
            events["1.0"] += [(frame_offset, bin_phase, band)
                              for band in detectors["1.0"].frame(bin_phase, words, frame_offset)]
        detector = detectors["1.1"]
        if detector.state[phase][qualified_band] == correlator.QUALIFIED:
            energy[0] += detector.energy[phase][0]
            energy[1] += detector.energy[phase][1]
        energy_a = detector.energy[phase][0]
        strong = (energy_a >> correlator.STATE_FRACTION) >= config.floor
        if strong and 16 * detector.correlation[phase][0] < -config.threshold * energy_a and previous_energy_b:
            peak = max(peak, energy_a / previous_energy_b)
    return events, energy, peak


def tilt_job(tilt, seed):
    syncp = generate_cases.tilted_symbol("CENB", generate_cases.lag_of({}, "CENB"), tilt)
    events, energy, peak = run(stimulus("CENB", syncp, seed), PHASE["CENB"], 1)
    return tilt, seed, events, energy, peak


def edge_job(level_db, seed):
    rms = generate_cases.PREAMBLE_RMS / 10 ** (level_db / 20)
    syncp = generate_cases.symbol("CENA", generate_cases.lag_of({}, "CENA"))
    events, energy, peak = run(stimulus("CENA", syncp, seed, rms), PHASE["CENA"], 0)
    return level_db, seed, events, energy, peak


def count(results, phase, band):
    """Runs with at least one event of PHASE and BAND, per guard."""
    return {guard: sum(any(event[1] == phase and event[2] == band for event in events[guard])
                       for _, _, events, _, _ in results) for guard in GUARDS}


def ratio_db(results):
    pe_a = sum(energy[0] for _, _, _, energy, _ in results)
    pe_b = sum(energy[1] for _, _, _, energy, _ in results)
    return 10 * math.log10(pe_a / pe_b) if pe_a and pe_b else float("nan")


def peak_db(results):
    """Lowest and highest peak ratio over the runs, in dB."""
    peaks = [10 * math.log10(peak) for _, _, _, _, peak in results if peak > 0]
    return f"{min(peaks):5.1f} to {max(peaks):4.1f}" if peaks else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4, help="worker processes (default 4)")
    arguments = parser.parse_args()

    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        tilt_futures = [pool.submit(tilt_job, tilt, seed) for tilt in TILTS for seed in TILT_SEEDS]
        edge_futures = [pool.submit(edge_job, level, seed) for level in EDGE_LEVELS_DB for seed in EDGE_SEEDS]
        tilt_results = [future.result() for future in tilt_futures]
        edge_results = [future.result() for future in edge_futures]

    margin = correlator.RESET_VALUES["CORR_MARGIN"] & correlator.MARGIN_MASK
    print("Generated by model/tilt_sweep.py")
    print()
    print(f"1. CENELEC-B preamble on phase B, tones below {generate_cases.TILT_CROSSOVER / 1e3:g} kHz raised "
          f"by the tilt, reset values (lags 96, window 5),")
    print(f"   MARGIN {margin}, TILT {correlator.TILT_RESET}, {len(TILT_SEEDS)} seeds. Pe(A)/Pe(B) over the "
          f"frames with CENELEC-B QUALIFIED; events as runs")
    print("   with at least one event of the band on phase B, of all runs. Peak is the highest")
    print("   Pe(A) over the previous frame's Pe(B) in a frame where CENELEC-A meets the reversal")
    print(f"   condition, lowest to highest over the runs, against {10 * math.log10(1 << margin):.1f} dB for MARGIN.")
    print()
    print("tilt dB  Pe(A)/Pe(B) dB  peak dB         CENELEC-A 1.0  CENELEC-A 1.1  CENELEC-B")
    for tilt in TILTS:
        results = [item for item in tilt_results if item[0] == tilt]
        cena = count(results, PHASE["CENB"], 0)
        cenb = count(results, PHASE["CENB"], 1)
        runs = len(results)
        print(f"{tilt:>7}  {ratio_db(results):>14.1f}  {peak_db(results):<14}  {cena['1.0']:>9}/{runs:<3}  "
              f"{cena['1.1']:>9}/{runs:<3}  {cenb['1.1']:>5}/{runs:<3}")
    print()
    print(f"2. CENELEC-A preamble on phase A with noise from {EDGE_BAND[0] / 1e3:g} to {EDGE_BAND[1] / 1e3:g} kHz "
          f"added, reset values, {len(EDGE_SEEDS)} seeds.")
    print("   Level is the preamble's RMS over the noise's RMS; Pe(A)/Pe(B) over the frames with")
    print("   CENELEC-A QUALIFIED, peak as in part 1.")
    print()
    print("level dB  noise RMS  Pe(A)/Pe(B) dB  peak dB         CENELEC-A 1.0  CENELEC-A 1.1  CENELEC-B")
    for level in EDGE_LEVELS_DB:
        results = [item for item in edge_results if item[0] == level]
        cena = count(results, PHASE["CENA"], 0)
        cenb = count(results, PHASE["CENA"], 1)
        runs = len(results)
        rms = generate_cases.PREAMBLE_RMS / 10 ** (level / 20)
        print(f"{level:>8g}  {rms:>9.0f}  {ratio_db(results):>14.1f}  {peak_db(results):<14}  "
              f"{cena['1.0']:>9}/{runs:<3}  {cena['1.1']:>9}/{runs:<3}  {cenb['1.1']:>5}/{runs:<3}")
    same = all(item[2]["1.0"] == item[2]["1.1"] for item in edge_results)
    print()
    print("Part 2 events of the two guards " + ("agree in every run." if same else "differ in some runs."))


if __name__ == "__main__":
    main()
