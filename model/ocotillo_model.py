# ------------------------------------------------------------------------------
# ocotillo_model.py    Reference model of the whole receive datapath
# ------------------------------------------------------------------------------

import correlator
import fft16
import filter_bank
import impulse_blanker
import notch
import registers

PHASES = 3
FRAME_SAMPLES = 8


def register_values(regs, guard="1.0"):
    """Reset values of the release GUARD with the writes of REGS over them."""
    values = registers.defaults()
    values["CORR_MARGIN"] = correlator.margin_reset(values["CORR_MARGIN"], guard)
    values.update(regs or {})
    return values


class Datapath:
    """The datapath of release GUARD ("1.0" or "1.1", see correlator.GUARDS)."""

    def __init__(self, regs, coefficients, sections, guard="1.0"):
        values = register_values(regs, guard)
        self.blanker = impulse_blanker.ImpulseBlanker(values)
        self.cascade = notch.NotchCascade(values, sections)
        self.bank = filter_bank.FilterBank(values, coefficients)
        self.transform = fft16.Fft16(values)
        self.detector = correlator.PreambleCorrelator(values, guard)
        self.frame_offset = 0

    def frame(self, conversions):
        """Process the eight conversions of one frame.

        Returns the data of the frame as (frame_offset, phase, bins) in phase
        order and its events as (frame_offset, phase, band).
        """
        if len(conversions) != FRAME_SAMPLES:
            raise ValueError("a frame holds eight conversions")
        for conversion in conversions:
            for phase in range(PHASES):
                clean = self.blanker.process(phase, conversion[phase])
                clean = self.cascade.process(phase, clean)
                self.bank.push(phase, clean)

        data = []
        events = []
        for phase in range(PHASES):
            bins = self.transform.transform(phase, self.bank.frame(phase), self.frame_offset)
            data.append((self.frame_offset, phase, bins))
            for band in self.detector.frame(phase, bins, self.frame_offset):
                events.append((self.frame_offset, phase, band))
        self.frame_offset += 1
        return data, events

    def detectors_idle(self):
        """True when no band of any phase is part way through a detection."""
        return all(state == correlator.SEARCH and count == 0
                   for states, counts in zip(self.detector.state, self.detector.count)
                   for state, count in zip(states, counts))


def run(adc_samples, regs, coefficients, sections, guard="1.0"):
    """Run the datapath from the zero state over the whole frames of adc_samples.

    adc_samples is a list of (a, b, c) words from the first processed sample.
    Frame offsets count from the first processed frame.
    """
    datapath = Datapath(regs, coefficients, sections, guard)
    data = []
    events = []
    for start in range(0, len(adc_samples) - FRAME_SAMPLES + 1, FRAME_SAMPLES):
        frame_data, frame_events = datapath.frame(adc_samples[start:start + FRAME_SAMPLES])
        data += frame_data
        events += frame_events
    return {"data": data, "events": events}
