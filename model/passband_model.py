"""Bit-exact reference model of the passband emulator core."""

FRACTION = 26
FRAME_CYCLES = 16
CAVITIES = 6
SLOTS = 12
RESONANCES = 12
LINE_SYNC_DELAY = 4

CONTROL = 0x0004
LINE_STEP = 0x000C
MICRO_GAIN = 0x0010
RESONANCE = 0x0040
COEFFICIENT_WINDOW = 0x2000
MICRO_WINDOW = 0x4000


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Mode step

def rotate(c_re, c_im, k, detune, fraction=FRACTION):
    half = 1 << (fraction - 1)
    d = saturate((k * detune + (1 << 12)) >> 13, fraction - 5)

    # e is d * d / 2, never negative and at most 2^13, so it is kept unsigned
    e = (d * d + (1 << fraction)) >> (fraction + 1)

    rotated_re = saturate(c_re + ((-(c_re * e) - c_im * d + half) >> fraction), fraction + 1)
    rotated_im = saturate(c_im + ((c_re * d - c_im * e + half) >> fraction), fraction + 1)
    return rotated_re, rotated_im


def mode_step(rotated, b, state, drive, fraction=FRACTION):
    half = 1 << (fraction - 1)
    rotated_re, rotated_im = rotated
    state_re, state_im = state
    drive_re, drive_im = drive

    new_re = ((rotated_re * state_re - rotated_im * state_im + half) >> fraction) \
        + ((b * drive_re + (1 << 9)) >> 10)
    new_im = ((rotated_re * state_im + rotated_im * state_re + half) >> fraction) \
        + ((b * drive_im + (1 << 9)) >> 10)
    return saturate(new_re, 32), saturate(new_im, 32)


# Outputs

def combine(terms):
    """terms: (p, r, state) for the four modes of one cavity."""
    sums = [0, 0, 0, 0]
    for p, r, (state_re, state_im) in terms:
        tap_re = state_re >> 14
        tap_im = state_im >> 14
        sums[0] += p * tap_re
        sums[1] += p * tap_im
        sums[2] += r * tap_re
        sums[3] += r * tap_im
    return [saturate((total + (1 << 14)) >> 15, 16) for total in sums]


def pack_output(probe_re, probe_im, refl_re, refl_im):
    return (unsigned(probe_re, 16)
            | unsigned(probe_im, 16) << 16
            | unsigned(refl_re, 16) << 32
            | unsigned(refl_im, 16) << 48)


# Mechanical detuning

def pi_power(state):
    high_re = state[0] >> 16
    high_im = state[1] >> 16
    return min(65535, (high_re * high_re + high_im * high_im) >> 15)


def resonance_step(z, alpha, omega, gain, power):
    z_re, z_im = z
    new_re = z_re + ((-(alpha * z_re) - omega * z_im + (1 << 24)) >> 25) \
        + ((gain * power + (1 << 11)) >> 12)
    new_im = z_im + ((omega * z_re - alpha * z_im + (1 << 24)) >> 25)
    return saturate(new_re, 24), saturate(new_im, 24)


def microphonics(table, phi, gain):
    index = (phi >> 24) & 0xFF
    weight = (phi >> 16) & 0xFF
    here = table(index)
    there = table((index + 1) % 256)
    value = here + (((there - here) * weight) >> 8)
    return (value * gain) >> 8


def detuning(z0_re, z1_re, micro):
    return saturate(z0_re + z1_re + micro, 24)


# Register and memory image

class Coefficients:
    def __init__(self, word_a, word_b):
        self.c_re = signed(word_a, 27)
        self.c_im = signed(word_a >> 27, 27)
        self.b = signed(word_b, 18)
        self.k = signed(word_b >> 18, 14)
        self.p = signed(word_b >> 32, 16)
        self.r = signed(word_b >> 48, 16)


class Image:
    """Registers and memories as software has written them."""

    def __init__(self):
        self.run = 0
        self.active_set = 0
        self.line_step = 0
        self.micro_gain = [0] * CAVITIES
        self.res_decay = [0] * RESONANCES
        self.res_rotate = [0] * RESONANCES
        self.res_gain = [0] * RESONANCES
        self.coefficient_halves = {}
        self.micro_words = {}

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.run = data & 1
            self.active_set = (data >> 4) & 0xF
        elif address == LINE_STEP:
            self.line_step = data
        elif MICRO_GAIN <= address < MICRO_GAIN + 4 * CAVITIES and address % 4 == 0:
            self.micro_gain[(address - MICRO_GAIN) // 4] = signed(data, 16)
        elif RESONANCE <= address < RESONANCE + 16 * RESONANCES and address % 16 in (0, 4, 8):
            number = (address - RESONANCE) // 16
            field = address % 16
            if field == 0:
                self.res_decay[number] = signed(data, 18)
            elif field == 4:
                self.res_rotate[number] = signed(data, 18)
            else:
                self.res_gain[number] = signed(data, 16)
        elif COEFFICIENT_WINDOW <= address < COEFFICIENT_WINDOW + 0x2000 and address % 4 == 0:
            engine = (address >> 12) & 1
            entry = (address >> 4) & 0xFF
            word = (address >> 3) & 1
            half = (address >> 2) & 1
            self.coefficient_halves[(engine, entry, word, half)] = data
        elif MICRO_WINDOW <= address < MICRO_WINDOW + 0xC00 and address % 4 == 0:
            macro = (address >> 10) & 3
            point = (address >> 2) & 0xFF
            self.micro_words[(macro, point)] = data
        else:
            raise ValueError(f"write to 0x{address:04x} is not a writable location")

    def memory_word(self, engine, entry, word):
        halves = []
        for half in (0, 1):
            key = (engine, entry, word, half)
            if key not in self.coefficient_halves:
                raise ValueError(f"engine {engine} entry 0x{entry:02x} word {'AB'[word]} "
                                 f"half {half} is read but was never written")
            halves.append(self.coefficient_halves[key])
        return halves[0] | halves[1] << 32

    def coefficients(self, set_number, engine, slot):
        entry = set_number << 4 | slot
        return Coefficients(self.memory_word(engine, entry, 0), self.memory_word(engine, entry, 1))

    def micro_table(self, cavity):
        def point_value(point):
            key = (cavity // 2, point)
            if key not in self.micro_words:
                raise ValueError(f"microphonics point {point} of cavity {cavity} is read "
                                 f"but was never written")
            return signed(self.micro_words[key] >> (16 * (cavity % 2)), 16)
        return point_value


def slot_of(cavity, mode):
    return mode // 2, 2 * cavity + mode % 2


def mode_of(engine, slot):
    return slot // 2, 2 * engine + slot % 2


def stepped_register(address):
    """MICRO_GAIN and the resonance registers, which a run reads at its steps."""
    if MICRO_GAIN <= address < MICRO_GAIN + 4 * CAVITIES:
        return address % 4 == 0
    return RESONANCE <= address < RESONANCE + 16 * RESONANCES and address % 16 in (0, 4, 8)


# Schedule

class Run:
    def __init__(self, start_cycle):
        self.start_cycle = start_cycle
        self.first_issue = start_cycle + 10
        self.frame_start = self.first_issue - 1
        self.words = [0] * CAVITIES
        self.taken = [False] * CAVITIES
        self.cancelled = False
        self.active_set = None
        self.phi = None
        self.detune = None


class Result:
    def __init__(self):
        self.outputs = []
        self.writebacks = []
        self.runs = []
        self.relock_cycles = []
        self.line_sync_edges = []


class Mechanics:
    def __init__(self):
        self.power = [0] * CAVITIES
        self.z = [(0, 0)] * RESONANCES
        self.detune = [0] * CAVITIES
        self.phi = 0
        self.runs = 0


def drive_parts(word):
    return signed(word, 16), signed(word >> 16, 16)


def step_run(image, run, states, mechanics, alternate_set):
    """Computes one run once its drive words are known."""
    coefficients = {}
    for engine in (0, 1):
        for slot in range(SLOTS):
            coefficients[(engine, slot)] = image.coefficients(run.active_set, engine, slot)
    alternate = None
    if alternate_set is not None:
        alternate = {}
        for engine in (0, 1):
            for slot in range(SLOTS):
                entry = image.coefficients(alternate_set, engine, slot)
                primary = coefficients[(engine, slot)]
                if (entry.c_re, entry.c_im, entry.b, entry.k) != \
                        (primary.c_re, primary.c_im, primary.b, primary.k):
                    raise ValueError("the alternate set must differ only in p and r")
                alternate[(engine, slot)] = entry

    # mechanical unit: detuning from the resonances as they stand, then three steps
    new_detune = []
    for cavity in range(CAVITIES):
        micro = microphonics(image.micro_table(cavity), run.phi, image.micro_gain[cavity])
        new_detune.append(detuning(mechanics.z[2 * cavity][0], mechanics.z[2 * cavity + 1][0], micro))
    group = mechanics.runs % 4
    for number in range(3 * group, 3 * group + 3):
        cavity = number // 2
        mechanics.z[number] = resonance_step(
            mechanics.z[number], image.res_decay[number], image.res_rotate[number],
            image.res_gain[number], mechanics.power[cavity])
    mechanics.runs += 1

    # mode engines, with the detuning of the previous run
    new_states = {}
    for engine in (0, 1):
        for slot in range(SLOTS):
            cavity = slot // 2
            entry = coefficients[(engine, slot)]
            rotated = rotate(entry.c_re, entry.c_im, entry.k, mechanics.detune[cavity])
            drive = drive_parts(run.words[cavity])
            new_states[(engine, slot)] = mode_step(rotated, entry.b, states[(engine, slot)], drive)

    outputs = []
    for cavity in range(CAVITIES):
        keys = [(engine, 2 * cavity + half) for engine in (0, 1) for half in (0, 1)]
        word = pack_output(*combine([(coefficients[key].p, coefficients[key].r, new_states[key])
                                     for key in keys]))
        alt_word = word
        if alternate is not None:
            alt_word = pack_output(*combine([(alternate[key].p, alternate[key].r, new_states[key])
                                             for key in keys]))
        outputs.append((run.first_issue + 2 * cavity + 11, cavity, word, alt_word))

    writebacks = []
    for engine in (0, 1):
        for slot in range(SLOTS):
            writebacks.append((run.first_issue + slot + 5, engine, slot) + new_states[(engine, slot)])

    states.update(new_states)
    for cavity in range(CAVITIES):
        mechanics.power[cavity] = pi_power(new_states[(0, 2 * cavity)])
    mechanics.detune = new_detune
    run.detune = list(new_detune)
    return outputs, writebacks


def simulate(setup, stream, events=(), alternate_set=None, delays=None):
    """setup: (address, data) writes before the stream.
    stream: (line_sync, valid, index, iq) for each stream cycle.
    events: (cycle, address, data) writes during the stream. Only writes that
    cannot change the outcome are accepted: CONTROL with the active or the
    alternate set, and coefficient writes outside both sets.
    Writes of MICRO_GAIN and of the resonance registers are also accepted.
    The run in progress at the event's cycle takes such a write, or a later
    run when delays maps the event's index to a number of runs.
    Returns a Result with outputs and write-backs before the end of the stream."""
    image = Image()
    for address, data in setup:
        image.write(address, data)
    if not image.run:
        raise ValueError("the setup must end with run set")
    primary_set = image.active_set

    register_writes = []
    for number, (cycle, address, data) in enumerate(events):
        if address == CONTROL:
            if not data & 1 or ((data >> 4) & 0xF) not in (primary_set, alternate_set):
                raise ValueError(f"event at {cycle} selects a set the model does not follow")
        elif COEFFICIENT_WINDOW <= address < COEFFICIENT_WINDOW + 0x2000:
            if (address >> 8) & 0xF in (primary_set, alternate_set):
                raise ValueError(f"event at {cycle} writes a set in use")
            image.write(address, data)
        elif stepped_register(address):
            register_writes.append((cycle, number, address, data))
        else:
            raise ValueError(f"event at {cycle} writes 0x{address:04x}")

    # Register writes by the run that takes them
    # Register writes do not move the schedule, so a pass without them gives
    # the run in progress at each write's cycle.
    pending_writes = []
    if register_writes:
        others = [event for event in events if not stepped_register(event[1])]
        issues = [run.first_issue for run in simulate(setup, stream, others, alternate_set).runs]
        for cycle, number, address, data in register_writes:
            in_progress = sum(1 for issue in issues if issue <= cycle) - 1
            if in_progress < 0:
                raise ValueError(f"event at {cycle} writes 0x{address:04x} before the first run")
            taken = in_progress + (delays or {}).get(number, 0)
            pending_writes.append((taken, number, address, data))
        pending_writes.sort()

    result = Result()
    states = {(engine, slot): (0, 0) for engine in (0, 1) for slot in range(SLOTS)}
    mechanics = Mechanics()
    locked = False
    frame = 0
    runs = []
    previous_line_sync = 0
    pending_edges = []
    drain = 3 * FRAME_CYCLES

    for cycle in range(len(stream) + drain):
        if cycle < len(stream):
            line_sync, valid, index, iq = stream[cycle]
        else:
            line_sync, valid, index, iq = previous_line_sync, 0, 0, 0

        # line sync edge
        if line_sync and not previous_line_sync:
            pending_edges.append(cycle)
            result.line_sync_edges.append(cycle)
        previous_line_sync = line_sync

        # frame lock
        relock = bool(valid) and index == 0 and (not locked or frame != 0)
        if relock:
            result.relock_cycles.append((cycle, frame if locked else None))
            if locked and 8 <= frame <= 15:
                for run in runs:
                    if run.start_cycle == cycle - (frame - 7):
                        run.cancelled = True

        # run start
        if locked and frame == 7 and not relock:
            runs.append(Run(cycle))
            runs[-1].active_set = primary_set

        # drive word capture
        if locked and valid and index < CAVITIES and frame == index:
            for run in runs:
                if not run.cancelled and run.frame_start + index == cycle:
                    run.words[index] = iq
                    run.taken[index] = True

        # first issue and phase update
        for run in runs:
            if run.cancelled or run.first_issue != cycle:
                continue
            # An edge sampled at I0 - 3 sets the flag as this run clears it, so it waits
            if any(edge + LINE_SYNC_DELAY <= cycle for edge in pending_edges):
                mechanics.phi = 0
            else:
                mechanics.phi = (mechanics.phi + image.line_step) & 0xFFFFFFFF
            pending_edges = [edge for edge in pending_edges if edge + LINE_SYNC_DELAY > cycle]
            run.phi = mechanics.phi
            result.runs.append(run)

        # arithmetic once the last word has had its chance
        for run in runs:
            if not run.cancelled and run.first_issue + CAVITIES - 1 == cycle:
                for taken, number, address, data in pending_writes:
                    if taken <= mechanics.runs:
                        image.write(address, data)
                pending_writes = [entry for entry in pending_writes if entry[0] > mechanics.runs]
                outputs, writebacks = step_run(image, run, states, mechanics, alternate_set)
                result.outputs.extend(outputs)
                result.writebacks.extend(writebacks)

        # frame counter
        if relock:
            locked = True
            frame = 1
        elif locked:
            frame = (frame + 1) % FRAME_CYCLES

        runs = [run for run in runs if run.first_issue + CAVITIES >= cycle]

    length = len(stream)
    result.outputs = sorted(entry for entry in result.outputs if entry[0] < length)
    result.writebacks = sorted(entry for entry in result.writebacks if entry[0] < length)
    result.runs = [run for run in result.runs if run.first_issue < length]
    return result
