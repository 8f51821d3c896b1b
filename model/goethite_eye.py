# Goethite-EYE reference model

import argparse
import os
import random
import sys

IDLE, CLEARING, ACQUIRING, STOPPING, FROZEN, DRAINING = range(6)
STATE_NAMES = ["idle", "clearing", "acquiring", "stopping", "frozen", "draining"]

CLEAR, START, STOP, DRAIN = 1, 2, 4, 8
COMMAND_NAMES = {CLEAR: "CLEAR", START: "START", STOP: "STOP", DRAIN: "DRAIN"}

EVENT_REFUSED = 1 << 0
EVENT_SATURATED = 1 << 1
EVENT_ROW_FULL = 1 << 2
EVENT_ABORTED = 1 << 3
EVENT_STOP_DONE = 1 << 4
EVENT_DRAIN_DONE = 1 << 5
EVENT_CLEAR_DONE = 1 << 6
EVENT_STOPPED_ON_FULL = 1 << 7

COUNTER_MAX = 65535
ROW_CAP = (1 << 22) - 1
UI_COUNT_MAX = (1 << 32) - 1
SUM_MASK = (1 << 30) - 1
FULL_LEVEL = 0xFFF0
FULL_STOP_DELAY = 8

ADDRESS_ID = 0x00
ADDRESS_COMMAND = 0x04
ADDRESS_STATUS = 0x08
ADDRESS_EVENTS = 0x0C
ADDRESS_IRQ_ENABLE = 0x10
ADDRESS_BINNING = 0x14
ADDRESS_WINDOW = 0x18
ADDRESS_STOP_INDEX = 0x1C
ADDRESS_UI_COUNT = 0x20
ADDRESS_CONTROL = 0x24


def mean_rams(time_bins):
    return (30 * time_bins + 32 + 63) // 64


def bin_of(sample, offset, gain):
    diff = (sample & 0xFF) - (offset & 0xFF)
    product = diff * (gain & 0xFF)
    return min(max(product >> 5, 0), 63)


def pack_samples(samples):
    # Pack lane bytes into the bit-major record port
    time_bins = len(samples)
    word = 0
    for t, value in enumerate(samples):
        for b in range(8):
            if (value >> b) & 1:
                word |= 1 << (b * time_bins + t)
    return word


class Record:
    __slots__ = ("samples", "bit", "valid", "trig")

    def __init__(self, samples, bit, valid=1, trig=0):
        self.samples = list(samples)
        self.bit = bit & 1
        self.valid = valid & 1
        self.trig = trig & 1


class GoethiteEye:
    def __init__(self, time_bins=16, revision=2):
        assert time_bins % 4 == 0 and 12 <= time_bins <= 16
        assert revision in (1, 2, 3, 4)
        self.time_bins = time_bins
        self.revision = revision
        self.event_mask = 0xFF if revision >= 2 else 0x7F
        self.control_mask = 3 if revision >= 3 else 1
        self.mean_rams = mean_rams(time_bins)
        self.eye = [[0] * 512 for _ in range(time_bins)]
        self.sums = [[0] * time_bins for _ in range(64)]
        self.counts = [0] * 64
        self.power_up()

    # Resets
    def power_up(self):
        self.cfg_reset()
        self.core_reset()
        self.rd_reset()
        self.events = 0

    def core_reset(self):
        self.state = IDLE
        self.held = None
        self.cleared = False
        self.ui_count = 0
        self.stop_index = 0
        self.records = []
        self.mark = None
        self.next_count = 3
        self.full_mark = None
        self.run_stop_on_full = 0
        self.run_ignore_trig = 0
        self.return_state = IDLE
        self.snapshot = None
        if getattr(self, "frame_open", False):
            self.frame_open = False
            self.events |= EVENT_ABORTED

    def cfg_reset(self):
        self.events = 0
        self.irq_enable = 0
        self.binning = 0x0800
        self.window = ((self.time_bins - 1) << 8)
        self.control = 0
        if getattr(self, "held", None) is not None:
            self.held = None

        # Drop a pending full stop, because the reset marks the same or an earlier record and records no event
        if getattr(self, "state", IDLE) == ACQUIRING:
            self.stop_now()
            self.full_mark = None

    def rd_reset(self):
        if getattr(self, "frame_open", False):
            self.events |= EVENT_ABORTED
        self.frame_open = False

    # Settings
    def settings(self):
        offset = self.binning & 0xFF
        gain = (self.binning >> 8) & 0xFF
        first = self.window & 0xF
        last = (self.window >> 8) & 0xF
        return (offset, gain, first, last)

    def settings_differ(self):
        return self.snapshot is None or self.snapshot != self.settings()

    def decode(self, address):
        return address & ~3, 2 if address & 3 else 0

    def write(self, address, data, strobe=0xF):
        address, response = self.decode(address)

        # Drop a misaligned write from revision 3 on
        # Up to revision 2 it answers SLVERR and still acts on the register of its word address.
        if response and self.revision >= 3:
            return response

        mask = 0
        for i in range(4):
            if (strobe >> i) & 1:
                mask |= 0xFF << (8 * i)
        if address == ADDRESS_COMMAND:
            if strobe & 1:
                self.command(data & 0xF)
            return response
        if address == ADDRESS_EVENTS:
            self.events &= ~(data & mask)
            return response
        if address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = ((self.irq_enable & ~mask) | (data & mask)) & self.event_mask
            return response
        if address == ADDRESS_BINNING:
            self.binning = ((self.binning & ~mask) | (data & mask)) & 0xFFFF
            return response
        if address == ADDRESS_WINDOW:
            self.window = ((self.window & ~mask) | (data & mask)) & 0x0F0F
            return response
        if address == ADDRESS_CONTROL and self.revision >= 2:
            self.control = ((self.control & ~mask) | (data & mask)) & self.control_mask
            return response
        if address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_STOP_INDEX, ADDRESS_UI_COUNT):
            return response
        return 2

    def read(self, address):
        address, response = self.decode(address)
        if response:
            return 0, response
        if address == ADDRESS_ID:
            return (0x4745 << 16) | (self.time_bins << 8) | self.revision, 0
        if address == ADDRESS_COMMAND:
            return 0, 0
        if address == ADDRESS_STATUS:
            status = self.state
            status |= int(self.cleared) << 3
            status |= int(self.settings_differ()) << 4
            status |= int(self.held is not None) << 5
            status |= int(self.frame_open) << 6
            return status, 0
        if address == ADDRESS_EVENTS:
            return self.events, 0
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable, 0
        if address == ADDRESS_BINNING:
            return self.binning, 0
        if address == ADDRESS_WINDOW:
            return self.window, 0
        if address == ADDRESS_STOP_INDEX:
            return self.stop_index, 0
        if address == ADDRESS_UI_COUNT:
            return self.ui_count, 0
        if address == ADDRESS_CONTROL and self.revision >= 2:
            return self.control, 0
        return 0, 2

    def irq(self):
        return int((self.events & self.irq_enable) != 0)

    # Command table
    def command(self, bits):
        if bits == 0:
            return "none"
        if bits & (bits - 1):
            self.events |= EVENT_REFUSED
            return "refused"
        if self.state in (CLEARING, STOPPING):
            # Cancel a held START, in stopping only from revision 4
            # Up to revision 3 a STOP in stopping is ignored, and a held START runs when stopping ends.
            cancel = self.state == CLEARING or self.revision >= 4
            if bits == STOP and self.held == START and cancel:
                self.held = None
                return "cancelled"
            if bits == STOP and self.state == STOPPING:
                return "ignored"
            if bits == STOP:
                self.events |= EVENT_REFUSED
                return "refused"
            if self.held is not None:
                self.events |= EVENT_REFUSED
                return "refused"
            self.held = bits
            return "held"
        return self.run(bits)

    def run(self, bits):
        state = self.state
        if bits == CLEAR and state in (IDLE, FROZEN):
            self.state = CLEARING
            return "run"
        if bits == START and state in (IDLE, FROZEN):
            if (state == FROZEN or self.cleared) and not self.settings_differ():
                self.state = ACQUIRING
                self.records = []
                self.mark = None
                self.next_count = 3
                self.full_mark = None
                self.run_stop_on_full = self.control & 1
                self.run_ignore_trig = (self.control >> 1) & 1
                return "run"
        if bits == STOP and state == ACQUIRING:
            self.stop_now()
            return "run"
        if bits == DRAIN and state in (IDLE, FROZEN) and not self.frame_open:
            self.return_state = state
            self.state = DRAINING
            return "run"
        self.events |= EVENT_REFUSED
        return "refused"

    def stop_now(self, mark=None):
        # A host stop marks the next record fed, the one captured at the stop edge
        self.mark = len(self.records) if mark is None else mark
        self.state = STOPPING

    def finish(self):
        # End the transient state and run the held command
        if self.state == CLEARING:
            for t in range(self.time_bins):
                self.eye[t] = [0] * 512
            self.sums = [[0] * self.time_bins for _ in range(64)]
            self.counts = [0] * 64
            self.ui_count = 0
            self.stop_index = 0
            self.snapshot = self.settings()
            self.cleared = True
            self.state = IDLE
            self.events |= EVENT_CLEAR_DONE
        elif self.state == STOPPING:
            while len(self.records) < self.mark + 2:
                self.records.append(Record([0] * self.time_bins, 0, 0))
            self.count_ready()
            self.stop_index = self.mark
            self.state = FROZEN
            self.events |= EVENT_STOP_DONE
        elif self.state == DRAINING:
            self.state = self.return_state
            self.events |= EVENT_DRAIN_DONE
            return
        else:
            return
        held = self.held
        self.held = None
        if held is not None:
            self.run(held)

    # Record input
    def feed(self, record):
        records = self.records
        if self.state == ACQUIRING:
            records.append(record)
            trig = record.trig and not self.run_ignore_trig
            if trig or len(records) - 1 == self.full_mark:
                self.stop_now(len(records) - 1)
        elif self.state == STOPPING and len(records) < self.mark + 2:
            records.append(record)
        else:
            return

        # Flag a full stop only when it made the mark, alone or with a STOP or trig_stop at the same edge
        if len(records) - 1 == self.full_mark == self.mark:
            self.events |= EVENT_STOPPED_ON_FULL
        self.count_ready()

    def count_ready(self):
        # Count each record before the mark once records n+1 and n+2 are in
        end = len(self.records) - 2
        if self.mark is not None:
            end = min(end, self.mark)
        while self.next_count < end:
            self.count_record(self.next_count)
            self.next_count += 1

    def count_record(self, n):
        offset, gain, first, last = self.snapshot
        window = self.records[n - 3:n + 3]
        if not all(r.valid for r in window):
            return
        pattern = 0
        for r in window:
            pattern = (pattern << 1) | r.bit
        plane = (pattern >> 1) & 7
        self.ui_count = min(self.ui_count + 1, UI_COUNT_MAX)
        record = self.records[n]
        crossed = False
        for t in range(self.time_bins):
            if first <= t <= last:
                index = plane * 64 + bin_of(record.samples[t], offset, gain)
                if self.eye[t][index] == COUNTER_MAX:
                    self.events |= EVENT_SATURATED
                else:
                    self.eye[t][index] += 1
                crossed = crossed or self.eye[t][index] >= FULL_LEVEL

        # Mark record n+8, where the registered OR of the bank flags reaches the stop logic
        if crossed and self.run_stop_on_full and self.full_mark is None:
            self.full_mark = n + FULL_STOP_DELAY

        if self.counts[pattern] == ROW_CAP:
            self.events |= EVENT_ROW_FULL
            return
        self.counts[pattern] += 1
        for t in range(self.time_bins):
            if first <= t <= last:
                self.sums[pattern][t] = (self.sums[pattern][t] + record.samples[t]) & SUM_MASK

    # Readout
    def mean_word(self, macro, row):
        half = self.time_bins // 2
        count = self.counts[row]
        if macro < half:
            word = self.sums[row][2 * macro]
            word |= self.sums[row][2 * macro + 1] << 30
            word |= ((count >> (4 * macro)) & 0xF) << 60
            return word
        if macro == half and half < 8:
            return count >> (4 * half)
        return 0

    def frame(self):
        beats = []
        for t in range(self.time_bins):
            words = []
            for w in range(128):
                word = 0
                for k in range(4):
                    word |= self.eye[t][4 * w + k] << (16 * k)
                words.append(word)
            for k in range(64):
                beats.append(words[2 * k] | (words[2 * k + 1] << 64))
        pairs = (self.mean_rams + 1) // 2
        for row in range(64):
            for j in range(pairs):
                low = self.mean_word(2 * j, row)
                high = self.mean_word(2 * j + 1, row) if 2 * j + 1 < self.mean_rams else 0
                beats.append(low | (high << 64))
        return beats

    def drain(self):
        result = self.command(DRAIN)
        if result != "run":
            return None
        beats = self.frame()
        self.finish()
        return beats


# Stimulus helpers
def random_record(rng, time_bins, valid=1):
    return Record([rng.randrange(256) for _ in range(time_bins)], rng.randrange(2), valid)


def run_case(model, records, binning=0x0800, window=0x0F00):
    model.write(ADDRESS_BINNING, binning)
    model.write(ADDRESS_WINDOW, window)
    assert model.command(CLEAR) == "run"
    model.finish()
    assert model.command(START) == "run", STATE_NAMES[model.state]
    for record in records:
        model.feed(record)
    assert model.state == STOPPING, STATE_NAMES[model.state]
    model.finish()
    return model.drain()


def constant_run(model, stop_at=None, clear=True, control_later=None, triggers=(), host_stop=None):
    # Hit bin 10 of plane 0 in every bank until a stop, reusing one record so that a 65k run stays quick
    record = Record([40] * model.time_bins, 0)
    trigger = Record([40] * model.time_bins, 0, trig=1)
    pulses = set(triggers)
    if stop_at is not None:
        pulses.add(stop_at)
    if clear:
        assert model.command(CLEAR) == "run"
        model.finish()
    assert model.command(START) == "run", STATE_NAMES[model.state]
    index = 0
    while model.state == ACQUIRING or (model.state == STOPPING and len(model.records) < model.mark + 2):
        assert index < 70000, "no stop within 70000 records"
        if index == host_stop and model.state == ACQUIRING:
            model.command(STOP)
        model.feed(trigger if index in pulses else record)
        index += 1
        if index == 1 and control_later is not None:
            model.write(ADDRESS_CONTROL, control_later)
    assert model.state == STOPPING, STATE_NAMES[model.state]
    model.finish()
    return model.read(ADDRESS_STOP_INDEX)[0], model.read(ADDRESS_UI_COUNT)[0], model.read(ADDRESS_EVENTS)[0]


def case_records(rng, time_bins, body, lead=48, tail=8, stop_at=None):
    # Records with an invalid lead-in, so the first counted record does not depend on command latency
    records = [Record([rng.randrange(256) for _ in range(time_bins)], rng.randrange(2), 0) for _ in range(lead)]
    records += body
    s = len(records) if stop_at is None else lead + stop_at
    while len(records) < s + tail:
        records.append(random_record(rng, time_bins, 0))
    records[s].trig = 1
    return records, s


def directed_cases(time_bins=16, seed=1):
    rng = random.Random(seed)
    cases = []

    # Neighbouring bins in one word on consecutive UIs
    body = []
    for i in range(300):
        samples = [132 + ((i + t) % 4) if i % 5 else 136 + ((i + t) % 4) for t in range(time_bins)]
        body.append(Record(samples, 1, 1))
    for i in range(120):
        base = rng.choice([0, 4, 8, 60, 124, 128, 200, 252])
        body.append(Record([base + rng.randrange(4) for _ in range(time_bins)], rng.randrange(2), 1))
    cases.append(("neighbour", body, 0x0800, 0x0F00, None))

    # Constant patterns and valid gaps
    body = []
    for i in range(400):
        phase = (i // 40) % 4
        bit = [0, 1, 0, 1][phase] if phase < 2 else rng.randrange(2)
        valid = 0 if (i % 37) in (5, 6) or (i % 53) == 20 else 1
        body.append(Record([rng.randrange(256) for _ in range(time_bins)], bit, valid))
    cases.append(("patterns", body, 0x0800, 0x0F00, None))

    # Offset, gain and window
    body = [random_record(rng, time_bins) for _ in range(300)]
    cases.append(("binning", body, 0x2350, 0x0B03, None))

    # Stop marked on record s, with s and s+1 valid
    body = [random_record(rng, time_bins) for _ in range(200)]
    body[152].valid = 0
    cases.append(("stop_mark", body, 0x1010, 0x0F00, 150))
    return cases


def hex_word(value, digits):
    return "%0*x" % (digits, value)


def generate(directory, time_bins=16):
    os.makedirs(directory, exist_ok=True)
    header = "// generated by python3 model/goethite_eye.py --generate %s\n" % directory
    index = []
    for name, body, binning, window, stop_at in directed_cases(time_bins):
        rng = random.Random(name)
        records, s = case_records(rng, time_bins, body, stop_at=stop_at)
        model = GoethiteEye(time_bins)
        beats = run_case(model, records, binning, window)
        print("case %s: %d records, stop at %d, ui_count %d" % (name, len(records), s, model.ui_count))
        with open(os.path.join(directory, name + ".stim.hex"), "w") as handle:
            handle.write(header)
            for r in records:
                word = (r.trig << 130) | (r.valid << 129) | (r.bit << 128) | pack_samples(r.samples)
                handle.write(hex_word(word, 34) + "\n")
        with open(os.path.join(directory, name + ".frame.hex"), "w") as handle:
            handle.write(header)
            for beat in beats:
                handle.write(hex_word(beat, 32) + "\n")
        with open(os.path.join(directory, name + ".setup.hex"), "w") as handle:
            handle.write(header)
            for value in (binning, window, len(records), s, model.ui_count, model.events & 0x6):
                handle.write(hex_word(value, 8) + "\n")
        index.append(name)
    return index


# Self-test
def check(condition, message):
    if not condition:
        raise AssertionError(message)
    print("  ok  %s" % message)


def selftest(time_bins=16):
    rng = random.Random(7)
    print("selftest: counting rule")
    model = GoethiteEye(time_bins)
    records = [random_record(rng, time_bins) for _ in range(100)]
    records[100 - 10].trig = 1
    beats = run_case(model, records)
    check(model.stop_index == 90, "stop index equals marked record")
    check(model.ui_count == 90 - 3, "records 3 .. s-1 counted when all valid")
    check(len(beats) == 1024 + 64 * ((mean_rams(time_bins) + 1) // 2), "frame length")
    check(all(sum(model.eye[t]) == model.ui_count for t in range(time_bins)), "every bin counts every UI")
    check(sum(model.counts) == model.ui_count, "mean counts add up to UI count")

    print("selftest: stop mark neighbours")
    model = GoethiteEye(time_bins)
    records = [random_record(rng, time_bins) for _ in range(60)]
    records[41].valid = 0
    records[40].trig = 1
    run_case(model, records)
    check(model.ui_count == 36, "an invalid record s+1 removes record s-1")

    print("selftest: constant patterns")
    model = GoethiteEye(time_bins)
    records = [Record([100] * time_bins, 1) for _ in range(50)]
    records[45].trig = 1
    run_case(model, records)
    check(model.counts[63] == 42 and model.eye[0][7 * 64 + 25] == 42, "pattern 111111 only")

    print("selftest: window and sums")
    model = GoethiteEye(time_bins)
    records = [random_record(rng, time_bins) for _ in range(80)]
    records[70].trig = 1
    run_case(model, records, 0x0800, 0x0A05)
    inside = all(sum(model.eye[t]) == model.ui_count for t in range(5, 11))
    outside = all(sum(model.eye[t]) == 0 for t in list(range(5)) + list(range(11, time_bins)))
    check(inside and outside, "window bins only")
    check(all(model.sums[r][0] == 0 for r in range(64)), "sums outside the window stay zero")

    print("selftest: command table")
    model = GoethiteEye(time_bins)
    check(model.command(START) == "refused", "START refused before CLEAR")
    check(model.command(CLEAR) == "run", "CLEAR from idle")
    check(model.command(START) == "held", "START held during clearing")
    check(model.command(STOP) == "cancelled", "STOP cancels a held START")
    model.finish()
    check(model.state == IDLE, "no acquisition after cancelled START")
    model.command(CLEAR)
    model.command(START)
    model.cfg_reset()
    model.finish()
    check(model.state == IDLE and model.held is None, "cfg reset empties the slot")
    model.write(ADDRESS_WINDOW, 0x0E00)
    check(model.command(START) == "refused", "START refused after settings change")
    model.command(CLEAR)
    model.finish()
    check(model.command(START) == "run", "START after CLEAR")
    check(model.command(CLEAR) == "refused", "CLEAR refused while acquiring")
    check(model.command(STOP | START) == "refused", "two bits refused")

    print("selftest: saturation")
    model = GoethiteEye(time_bins)
    records = [Record([40] * time_bins, 0) for _ in range(65542)]
    records[-3].trig = 1
    model.events = 0
    run_case(model, records)
    check(model.eye[3][10] == COUNTER_MAX and model.events & EVENT_SATURATED, "counter saturates with event")
    check(model.ui_count == 65536, "UI count goes on past saturation")

    print("selftest: stop on full, fixed input")
    model = GoethiteEye(time_bins)
    model.write(ADDRESS_CONTROL, 1)
    stop_index, ui_count, events = constant_run(model)
    check(stop_index == 65530, "crossing record 65522 marks record 65530")
    check(ui_count == 65527, "UI count 65527 at the stop")
    check(all(model.eye[t][10] == 0xFFF7 for t in range(time_bins)), "hit counters end at 0xFFF7")
    check(events & EVENT_STOPPED_ON_FULL and events & EVENT_STOP_DONE, "stopped-on-full and stop done set")
    check(not events & EVENT_SATURATED, "no saturation")
    model.write(ADDRESS_IRQ_ENABLE, EVENT_STOPPED_ON_FULL)
    check(model.irq() == 1, "IRQ_ENABLE[7] raises the interrupt")
    model.write(ADDRESS_EVENTS, EVENT_STOPPED_ON_FULL)
    check(model.read(ADDRESS_EVENTS)[0] == EVENT_STOP_DONE | EVENT_CLEAR_DONE, "EVENTS[7] clears on write 1")

    print("selftest: stop on full, START from frozen at 0xFFF7")
    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, clear=False)
    check(stop_index == 11, "first counted record crosses and marks record 11")
    check(all(model.eye[t][10] == 0xFFFF for t in range(time_bins)), "hit counters reach 0xFFFF")
    check(events & EVENT_STOPPED_ON_FULL and not events & EVENT_SATURATED, "stops without saturation")

    print("selftest: stop on full off, fixed input")
    model = GoethiteEye(time_bins)
    stop_index, ui_count, events = constant_run(model, stop_at=65545)
    check(stop_index == 65545 and ui_count == 65542, "no stop at the crossing")
    check(all(model.eye[t][10] == COUNTER_MAX for t in range(time_bins)), "hit counters saturate")
    check(events & EVENT_SATURATED and not events & EVENT_STOPPED_ON_FULL, "saturated set, stopped-on-full clear")

    print("selftest: stop on full, START from frozen at 0xFFFE")
    model = GoethiteEye(time_bins)
    constant_run(model, stop_at=65537)
    check(model.eye[0][10] == 0xFFFE and not model.events & EVENT_SATURATED, "run to 0xFFFE without saturation")
    model.write(ADDRESS_EVENTS, 0xFF)
    model.write(ADDRESS_CONTROL, 1)
    stop_index, ui_count, events = constant_run(model, clear=False)
    check(stop_index == 11, "first counted record crosses and marks record 11")
    check(events & EVENT_STOPPED_ON_FULL and events & EVENT_SATURATED, "stops and saturates")

    print("selftest: STOP_ON_FULL taken at START")
    model.write(ADDRESS_CONTROL, 0)
    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, stop_at=20, clear=False, control_later=1)
    check(stop_index == 20 and not events & EVENT_STOPPED_ON_FULL, "write of 1 while acquiring does not stop")
    check(model.read(ADDRESS_CONTROL) == (1, 0), "CONTROL reads the new value")
    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, stop_at=20, clear=False, control_later=0)
    check(stop_index == 11 and events & EVENT_STOPPED_ON_FULL, "write of 0 while acquiring still stops")

    # Hold a START in stopping, then set CONTROL before it runs
    model.write(ADDRESS_CONTROL, 0)
    model.write(ADDRESS_EVENTS, 0xFF)
    steady = Record([40] * time_bins, 0)
    model.command(START)
    for _ in range(5):
        model.feed(steady)
    model.command(STOP)
    model.command(START)
    model.write(ADDRESS_CONTROL, 1)
    for _ in range(2):
        model.feed(steady)
    model.finish()
    for _ in range(13):
        model.feed(steady)
    model.finish()
    check(model.stop_index == 11 and model.events & EVENT_STOPPED_ON_FULL, "held START takes CONTROL when it runs")

    print("selftest: stop on full meeting other stops")
    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, stop_at=11, clear=False)
    check(stop_index == 11 and events & EVENT_STOPPED_ON_FULL, "trig_stop on the full mark, one stop with the event")

    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, stop_at=10, clear=False)
    check(stop_index == 10 and not events & EVENT_STOPPED_ON_FULL, "earlier trig_stop swallows the full stop")

    # Stop by STOP, then by cfg reset, at the edge of record 11
    model.write(ADDRESS_EVENTS, 0xFF)
    model.command(START)
    for _ in range(11):
        model.feed(steady)
    model.command(STOP)
    for _ in range(2):
        model.feed(steady)
    model.finish()
    check(model.stop_index == 11 and model.events & EVENT_STOPPED_ON_FULL, "STOP at the full mark keeps the event")

    model.write(ADDRESS_EVENTS, 0xFF)
    model.command(START)
    for _ in range(11):
        model.feed(steady)
    model.cfg_reset()
    for _ in range(2):
        model.feed(steady)
    model.finish()
    check(model.stop_index == 11 and not model.events & EVENT_STOPPED_ON_FULL, "cfg reset at the full mark drops the event")

    print("selftest: CONTROL register")
    model = GoethiteEye(time_bins)
    check(model.read(ADDRESS_ID) == ((0x4745 << 16) | (time_bins << 8) | 0x02, 0), "ID revision 0x02")
    check(model.read(ADDRESS_CONTROL) == (0, 0), "CONTROL resets to 0")
    check(model.write(ADDRESS_CONTROL, 0xFFFFFFFF) == 0 and model.read(ADDRESS_CONTROL) == (1, 0), "CONTROL keeps bit 0 only")
    model.write(ADDRESS_CONTROL, 0, strobe=0xE)
    check(model.read(ADDRESS_CONTROL)[0] == 1, "CONTROL write needs wstrb[0]")
    model.core_reset()
    check(model.read(ADDRESS_CONTROL)[0] == 1, "core reset keeps CONTROL")
    model.cfg_reset()
    check(model.read(ADDRESS_CONTROL)[0] == 0, "cfg reset clears CONTROL")
    model.write(ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    check(model.read(ADDRESS_IRQ_ENABLE)[0] == 0xFF, "IRQ_ENABLE is 8 bits")
    check(model.read(ADDRESS_CONTROL + 1) == (0, 2), "unaligned read answers SLVERR with 0")
    check(model.write(ADDRESS_CONTROL + 2, 1) == 2 and model.read(ADDRESS_CONTROL)[0] == 1, "unaligned write answers SLVERR and writes")
    check(model.read(0x28) == (0, 2) and model.write(0x28, 1) == 2, "0x28 answers SLVERR")
    check(model.write(ADDRESS_COMMAND + 1, CLEAR) == 2 and model.state == CLEARING, "unaligned COMMAND write still issues")

    print("selftest: revision 1")
    model = GoethiteEye(time_bins, revision=1)
    check(model.read(ADDRESS_ID) == ((0x4745 << 16) | (time_bins << 8) | 0x01, 0), "ID revision 0x01")
    check(model.write(ADDRESS_CONTROL, 1) == 2 and model.read(ADDRESS_CONTROL) == (0, 2), "no CONTROL at 0x24")
    model.write(ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    check(model.read(ADDRESS_IRQ_ENABLE)[0] == 0x7F, "IRQ_ENABLE is 7 bits")
    check(model.read(ADDRESS_ID + 1) == (0, 2), "unaligned read answers SLVERR with 0")
    check(model.write(ADDRESS_WINDOW + 3, 0x0E00) == 2 and model.read(ADDRESS_WINDOW)[0] == 0x0E00, "unaligned write answers SLVERR and writes")
    model.write(ADDRESS_WINDOW, (time_bins - 1) << 8)
    stop_index, ui_count, events = constant_run(model, stop_at=65545)
    check(stop_index == 65545 and ui_count == 65542, "no stop at the crossing")
    check(events & EVENT_SATURATED and not events & ~0x7F, "saturates with no EVENTS[7]")

    print("selftest: revision 3, CONTROL register")
    model = GoethiteEye(time_bins, revision=3)
    check(model.read(ADDRESS_ID) == ((0x4745 << 16) | (time_bins << 8) | 0x03, 0), "ID revision 0x03")
    check(model.read(ADDRESS_CONTROL) == (0, 0), "CONTROL resets to 0")
    check(model.write(ADDRESS_CONTROL, 0xFFFFFFFF) == 0 and model.read(ADDRESS_CONTROL) == (3, 0), "CONTROL keeps bits 1 and 0")
    model.write(ADDRESS_CONTROL, 0, strobe=0xE)
    check(model.read(ADDRESS_CONTROL)[0] == 3, "IGNORE_TRIG write needs wstrb[0]")
    model.write(ADDRESS_CONTROL, 2)
    model.command(CLEAR)
    model.finish()
    check(model.read(ADDRESS_CONTROL)[0] == 2, "CLEAR keeps IGNORE_TRIG")
    model.write(ADDRESS_CONTROL, 0)
    check(not model.read(ADDRESS_STATUS)[0] & 0x10, "IGNORE_TRIG is not a compared setting")
    model.write(ADDRESS_CONTROL, 2)
    model.core_reset()
    check(model.read(ADDRESS_CONTROL)[0] == 2, "core reset keeps IGNORE_TRIG")
    model.cfg_reset()
    check(model.read(ADDRESS_CONTROL)[0] == 0, "cfg reset clears IGNORE_TRIG")

    print("selftest: revision 3, misaligned writes")
    model = GoethiteEye(time_bins, revision=3)
    model.command(START)
    model.command(CLEAR)
    model.finish()
    model.write(ADDRESS_IRQ_ENABLE, 0x5A)
    model.write(ADDRESS_BINNING, 0x1234)
    model.write(ADDRESS_WINDOW, 0x0C02)
    model.write(ADDRESS_CONTROL, 1)

    # Compare every register and the command state
    def snapshot():
        return [model.read(a) for a in range(0, ADDRESS_CONTROL + 4, 4)] + [model.state, model.held, model.irq()]

    before = snapshot()
    names = ["ID", "COMMAND", "STATUS", "EVENTS", "IRQ_ENABLE", "BINNING", "WINDOW", "STOP_INDEX", "UI_COUNT", "CONTROL"]
    for word, name in enumerate(names):
        responses = []
        for offset in (1, 2, 3):
            for data in (0xFFFFFFFF, 0, CLEAR, START, STOP, DRAIN):
                responses.append(model.write(4 * word + offset, data))
        check(all(r == 2 for r in responses) and snapshot() == before, "misaligned writes to %s answer SLVERR and change nothing" % name)
    check(model.write(0x27, 0) == 2 and model.read(ADDRESS_CONTROL)[0] == 1, "write to 0x27 leaves STOP_ON_FULL")
    check(model.read(ADDRESS_CONTROL + 1) == (0, 2), "misaligned read answers SLVERR with 0")

    print("selftest: revision 3, IGNORE_TRIG")
    model = GoethiteEye(time_bins, revision=3)
    model.write(ADDRESS_CONTROL, 2)
    stop_index, ui_count, events = constant_run(model, triggers=(20, 21, 40), host_stop=60)
    check(stop_index == 60 and ui_count == 57, "trig_stop pulses make no stop, STOP marks record 60")
    stop_index, ui_count, events = constant_run(model, triggers=range(10), host_stop=30)
    check(stop_index == 30 and ui_count == 27, "trig_stop high at START makes no stop")
    model.write(ADDRESS_CONTROL, 0)
    stop_index, ui_count, events = constant_run(model, triggers=range(10), host_stop=30)
    check(stop_index == 0 and ui_count == 0, "with IGNORE_TRIG 0, trig_stop high at START marks record 0")
    stop_index, ui_count, events = constant_run(model, triggers=(20,), host_stop=40)
    check(stop_index == 20 and ui_count == 17, "with IGNORE_TRIG 0, trig_stop stops as in revision 2")

    model.write(ADDRESS_CONTROL, 2)
    stop_index, ui_count, events = constant_run(model, triggers=range(0, 70000, 10), host_stop=65545)
    check(stop_index == 65545 and ui_count == 65542, "IGNORE_TRIG alone makes no stop at the crossing")
    check(events & EVENT_SATURATED and not events & EVENT_STOPPED_ON_FULL, "saturated set, stopped-on-full clear")

    model.write(ADDRESS_CONTROL, 3)
    model.write(ADDRESS_EVENTS, 0xFF)
    stop_index, ui_count, events = constant_run(model, triggers=range(0, 70000, 10))
    check(stop_index == 65530 and ui_count == 65527, "stop on full still marks record 65530")
    check(events & EVENT_STOPPED_ON_FULL and not events & EVENT_SATURATED, "stopped-on-full set, no saturation")

    print("selftest: revision 3, IGNORE_TRIG taken at START")
    model.write(ADDRESS_CONTROL, 0)
    stop_index, ui_count, events = constant_run(model, triggers=(20,), host_stop=40, control_later=2)
    check(stop_index == 20, "write of 1 while acquiring leaves trig_stop acting")
    check(model.read(ADDRESS_CONTROL) == (2, 0), "CONTROL reads the new value")
    stop_index, ui_count, events = constant_run(model, triggers=(20,), host_stop=40, control_later=0)
    check(stop_index == 40, "write of 0 while acquiring still ignores trig_stop")

    # Hold a START in clearing, then set IGNORE_TRIG before it runs
    trigger = Record([40] * time_bins, 0, trig=1)
    model.command(CLEAR)
    model.command(START)
    model.write(ADDRESS_CONTROL, 2)
    model.finish()
    for _ in range(20):
        model.feed(trigger)
    model.command(STOP)
    for _ in range(2):
        model.feed(trigger)
    model.finish()
    check(model.stop_index == 20, "held START takes IGNORE_TRIG when it runs")

    print("selftest: revision 3, cfg reset")
    model.write(ADDRESS_CONTROL, 2)
    model.command(CLEAR)
    model.finish()
    model.command(START)
    for _ in range(15):
        model.feed(trigger)
    model.cfg_reset()
    for _ in range(2):
        model.feed(trigger)
    model.finish()
    check(model.stop_index == 15 and model.state == FROZEN, "cfg reset stops a run that ignores trig_stop")
    check(model.read(ADDRESS_CONTROL)[0] == 0, "cfg reset clears IGNORE_TRIG")
    stop_index, ui_count, events = constant_run(model, triggers=(20,), host_stop=40)
    check(stop_index == 20, "the next run stops on trig_stop")

    print("selftest: revision 4, registers")
    model = GoethiteEye(time_bins, revision=4)
    check(model.read(ADDRESS_ID) == ((0x4745 << 16) | (time_bins << 8) | 0x04, 0), "ID revision 0x04")
    check(model.write(ADDRESS_CONTROL, 0xFFFFFFFF) == 0 and model.read(ADDRESS_CONTROL) == (3, 0), "CONTROL keeps bits 1 and 0")
    check(model.write(ADDRESS_CONTROL + 1, 0) == 2 and model.read(ADDRESS_CONTROL)[0] == 3, "misaligned write changes nothing")

    # Start a run and leave it in stopping
    steady = Record([40] * time_bins, 0)

    def enter_stopping(model):
        model.write(ADDRESS_EVENTS, 0xFF)
        assert model.command(START) == "run", STATE_NAMES[model.state]
        for _ in range(5):
            model.feed(steady)
        model.command(STOP)
        assert model.state == STOPPING

    print("selftest: revision 4, STOP in stopping")
    model = GoethiteEye(time_bins, revision=4)
    model.command(CLEAR)
    model.finish()
    enter_stopping(model)
    check(model.command(START) == "held", "START held in stopping")
    check(model.command(STOP) == "cancelled" and model.held is None, "STOP cancels the held START")
    model.finish()
    check(model.state == FROZEN and model.held is None, "block ends frozen")
    check(model.events == EVENT_STOP_DONE, "stop done only, no command-refused event")

    enter_stopping(model)
    check(model.command(STOP) == "ignored" and model.events == 0, "STOP with nothing held is ignored without an event")
    model.finish()
    check(model.state == FROZEN, "nothing runs after stopping")

    enter_stopping(model)
    model.command(DRAIN)
    check(model.command(STOP) == "ignored" and model.held == DRAIN, "STOP with DRAIN held is ignored and DRAIN stays held")
    model.finish()
    check(model.state == DRAINING, "held DRAIN runs when stopping ends")
    model.finish()
    check(model.state == FROZEN and not model.events & EVENT_REFUSED, "drain returns to frozen without a refused event")

    enter_stopping(model)
    model.command(CLEAR)
    check(model.command(STOP) == "ignored" and model.held == CLEAR, "STOP with CLEAR held is ignored and CLEAR stays held")
    model.finish()
    check(model.state == CLEARING and not model.events & EVENT_REFUSED, "held CLEAR runs when stopping ends")
    model.finish()

    print("selftest: revision 4, STOP in clearing")
    model.command(CLEAR)
    model.command(START)
    check(model.command(STOP) == "cancelled" and model.held is None, "STOP cancels a START held in clearing")
    model.command(CLEAR)
    check(model.command(STOP) == "refused" and model.held == CLEAR, "STOP with CLEAR held in clearing is refused")
    model.finish()
    model.finish()
    check(model.state == IDLE and model.events & EVENT_REFUSED, "held CLEAR runs, refused event set")

    print("selftest: revision 3, STOP in stopping")
    model = GoethiteEye(time_bins, revision=3)
    model.command(CLEAR)
    model.finish()
    enter_stopping(model)
    model.command(START)
    check(model.command(STOP) == "ignored" and model.held == START, "STOP leaves the held START")
    model.finish()
    check(model.state == ACQUIRING and model.events == EVENT_STOP_DONE, "held START runs when stopping ends")
    print("selftest: pass")


def main():
    parser = argparse.ArgumentParser(description="Goethite-EYE reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--generate", metavar="DIRECTORY")
    parser.add_argument("--time-bins", type=int, default=16)
    args = parser.parse_args()
    if args.selftest:
        selftest(args.time_bins)
    if args.generate:
        generate(args.generate, args.time_bins)
    if not (args.selftest or args.generate):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
