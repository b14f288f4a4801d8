#!/usr/bin/env python3
# NURBS interpolator tick model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nurbs_eval

MASK32 = (1 << 32) - 1
CHANNELS = 6
AXES = 5

# Step arithmetic
CORRECTIONS = 3
FACTOR_LIMIT = 1 << 29
LONG_RESULT = (1 << 24) - 1
SHORT_RESULT = (1 << 16) - 1

# Sequencer schedule, in CLK_CORE cycles
TICK_START_CYCLES = 1
CHANNEL_BEGIN_CYCLES = 1
START_READ_CYCLES = 1
ERROR_CYCLES = 3
TAYLOR_ARITH_CYCLES = 63
CORR_ACCEPT_CYCLES = 17
CORR_UPDATE_CYCLES = 30
WORD_CYCLES = 5
STATUS_CYCLES = 1

# Bounds of the specification
BOUNDS = {2: (140, 188, 608), 3: (128, 176, 560), 4: (128, 176, 560)}


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def isqrt(value):
    if value <= 0:
        return 0
    root = 1 << ((value.bit_length() + 1) // 2)
    while True:
        better = (root + value // root) // 2
        if better >= root:
            return root
        root = better


def divide(numerator, divisor, limit):
    # The sequencer replaces a zero divisor, so the quotient saturates
    if divisor == 0:
        return limit
    return min(numerator // divisor, limit)


def normalize(value):
    if value == 0:
        return 0, 0
    exponent = value.bit_length() - 24
    if exponent >= 0:
        return value >> exponent, exponent
    return value << -exponent, exponent


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def vector_shift(vector):
    magnitude = 0
    for component in vector:
        magnitude |= component ^ (-1 if component < 0 else 0)
    amount = magnitude.bit_length() - 29
    return amount, [shift(component, -amount) for component in vector]


def even_length(value):
    length = value.bit_length()
    return length + (length & 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def round_position(value):
    return saturate((value + (1 << 15)) >> 16, -(1 << 31), (1 << 31) - 1)


def taylor_step(feed, feed_scale, tolerance, h, d1, d2, remaining):
    result = {}
    command = min((feed * feed_scale) >> 15, MASK32)

    # Normalize the derivatives
    shift1, n1 = vector_shift(d1)
    shift2, n2 = vector_shift(d2)
    s = sum(a * a for a in n1)
    q = sum(b * b for b in n2)
    p = sum(a * b for a, b in zip(n1, n2))

    # Commanded travel in t
    r1 = isqrt(s >> 14)
    mantissa_v, exponent_v = normalize(command)
    x_mantissa = divide(mantissa_v << 21, r1, LONG_RESULT)
    x_exponent = exponent_v - shift1 - 28

    # Tangential term k = (C'.C'')/|C'|^2
    mantissa_p, exponent_p = normalize(abs(p))
    mantissa_s, exponent_s = normalize(s)
    k_mantissa = divide(mantissa_p << 23, mantissa_s, LONG_RESULT)
    if s == 0:
        k_mantissa = 0
    k_exponent = exponent_p - exponent_s - 23 + shift2 - shift1
    k_negative = p < 0

    # Chord-error limit in t: xmax^2 = 8 tol |C'| / |C' x C''|
    g = (s >> 29) * (q >> 29) - (p >> 29) * (p >> 29)
    g = max(g, 0)
    limit_on = g != 0 and tolerance != 0 and s != 0
    length = even_length(g)
    g_root = isqrt(shift(g, 48 - length) >> 16)
    mantissa_t, exponent_t = normalize(tolerance * r1)
    mantissa_t >>= 8
    exponent_t += 8
    z = divide(mantissa_t << 15, g_root, SHORT_RESULT)
    z_exponent = exponent_t - (length - 48) // 2 - 26 - shift2
    if z_exponent & 1:
        x_root = isqrt(z << 15)
        root_exponent = (z_exponent - 15) // 2
    else:
        x_root = isqrt(z << 16)
        root_exponent = (z_exponent - 16) // 2
    limited = False
    if limit_on and x_mantissa != 0:
        limited = compare_less(x_root, root_exponent, x_mantissa, x_exponent)
    if limited:
        x_mantissa, x_exponent = x_root, root_exponent
        travel = min(command, saturate(shift(x_root * r1, root_exponent + shift1 + 7), 0, MASK32))
    else:
        travel = command

    # Second-order factor 1 - x k / 2 in Q2.30
    w = shift(x_mantissa * k_mantissa, x_exponent + k_exponent + 29)
    w = min(w, FACTOR_LIMIT)
    if k_negative:
        w = -w
    factor = (1 << 30) - w

    # Parameter step du = h x (1 - x k / 2), at least one LSB of u while V is nonzero
    mantissa_xh, exponent_xh = normalize(x_mantissa * h)
    du = shift(mantissa_xh * factor, exponent_xh + x_exponent - 30)
    du = min(du, MASK32)
    if travel != 0:
        du = max(du, 1)
    travel_exponent = normalize(travel)[1]
    result.update(travel=travel, limited=limited, du=du, offset=min(du, remaining),
                  travel_exponent=travel_exponent,
                  shift1=shift1, shift2=shift2, r1=r1, g=g, x=(x_mantissa, x_exponent),
                  k=(k_mantissa, k_exponent, k_negative), command=command)
    return result


def compare_less(mantissa_a, exponent_a, mantissa_b, exponent_b):
    # Exact comparison of a = ma 2^ea and b = mb 2^eb, both mantissas nonzero
    if mantissa_a == 0:
        return True
    na, ea = normalize(mantissa_a)
    nb, eb = normalize(mantissa_b)
    ea += exponent_a
    eb += exponent_b
    if ea != eb:
        return ea < eb
    return na < nb


def correction_step(c, d1, h, previous, travel, travel_exponent, offset, remaining, index):
    # Newton step on the squared chord: f(u) = |C(u) - C(u0)|^2 - V^2
    delta = [saturate((a - b) >> 3, -(1 << 30), (1 << 30) - 1) for a, b in zip(c, previous)]
    shift1, n1 = vector_shift(d1)
    chord_sum = sum(a * a for a in delta)
    projection = sum(a * b for a, b in zip(delta, n1))
    travel_square = (travel * travel) >> 6
    error = travel_square - chord_sum
    converged = abs(error) <= travel << 8
    at_end = offset == remaining and error > 0
    last_within = index == CORRECTIONS and chord_sum <= travel_square << 1
    accept = converged or at_end or last_within
    result = dict(chord_sum=chord_sum, error=error, accept=accept, offset=offset,
                  short=error > 0)
    if accept or index == CORRECTIONS:
        return result
    mantissa_e, exponent_e = normalize(abs(error))
    distance = exponent_e - 2 * travel_exponent - 19
    if error < 0 and distance >= 0:
        # Chord over about 1.4 V: scale the offset by the nearest power of two
        scaled = offset >> ((distance + 2) >> 1)
        step = None
    elif projection <= 0:
        # No forward projection: double or halve
        scaled = offset << 1 if error > 0 else offset >> 1
        step = None
    else:
        mantissa_h, exponent_h = normalize(h)
        mantissa_d, exponent_d = normalize(projection)
        g = divide(mantissa_h << 23, mantissa_d, LONG_RESULT)
        step = shift(mantissa_e * g, exponent_e + exponent_h - exponent_d - shift1 - 21)
        step = min(step, 1 << 33)
        scaled = offset + step if error > 0 else offset - step
    result.update(offset=saturate(scaled, 1, remaining), step=step)
    return result


class Ring:
    def __init__(self, count_bits):
        self.base = 0
        self.length = 0
        self.modulus = 1 << count_bits
        self.write_count = 0
        self.write_slot = 0
        self.read_count = 0
        self.read_slot = 0

    def used(self):
        return (self.write_count - self.read_count) % self.modulus

    def slot(self, start_slot, index):
        return self.base + (start_slot - self.base + index) % self.length

    def setup(self, base, length):
        self.base = base
        self.length = length
        self.write_slot = base
        self.read_slot = base

    def push(self):
        slot = self.write_slot
        self.write_count = (self.write_count + 1) % self.modulus
        self.write_slot = self.base + (self.write_slot - self.base + 1) % self.length
        return slot

    def release_to(self, count):
        advance = (count - self.read_count) % self.modulus
        self.read_slot = self.base + (self.read_slot - self.base + advance) % self.length
        self.read_count = count

    def empty_all(self):
        self.release_to(self.write_count)


class Channel:
    def __init__(self, number):
        self.number = number
        self.knots = Ring(10)
        self.points = Ring(10)
        self.segments = Ring(9)
        self.running = False
        self.done = False
        self.starved = False
        self.knot_error = False
        self.ring_error = False
        self.write_refused = False
        self.start_pending = False
        self.stop_pending = False
        self.feed_scale = 0x8000
        self.position = [0] * AXES
        self.u = 0
        self.span = 0
        self.knot_slot = 0
        self.point_slot = 0
        self.knot_count_base = 0
        self.point_count_base = 0


class Chip:
    def __init__(self, lanes=3):
        self.lanes = lanes
        self.cp_mem = [[0] * 512 for _ in range(6)]
        self.knot_mem = [0] * 512
        self.seg_mem0 = [0] * 256
        self.seg_mem1 = [0] * 256
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.tick_enable = False
        self.tick_sequence = 0
        self.frames_unread = 0
        self.overflow = False
        self.bist_lost = False
        self.bad_packet = False
        self.words = []
        self.step_cycles = 0
        self.channel_cycles = 0
        self.tick_cycles = 0
        self.log = []
        self.eval_log = []

    # Host port
    def host_word(self, word):
        self.words.append(word & 0xFFFF)
        while self.words:
            header = self.words[0]
            opcode = header >> 12
            unit = (header >> 8) & 0xF
            address = header & 0xFF
            needed = {1: 3, 2: 1, 3: 13, 4: 3, 5: 5}.get(opcode, 1)
            if len(self.words) < needed:
                return
            body = self.words[1:needed]
            self.words = self.words[needed:]
            self.packet(opcode, unit, address, body)

    def packet(self, opcode, unit, address, body):
        values = [body[i] | (body[i + 1] << 16) for i in range(0, len(body) - 1, 2)]
        if opcode == 1:
            if unit < CHANNELS:
                self.channel_write(self.channels[unit], address, values[0])
            elif unit == 15:
                self.global_write(address, values[0])
            else:
                self.bad_packet = True
        elif opcode in (3, 4, 5):
            if unit >= CHANNELS:
                self.bad_packet = True
                return
            channel = self.channels[unit]
            if opcode == 3:
                ring = channel.points
            elif opcode == 4:
                ring = channel.knots
            else:
                ring = channel.segments
            if ring.length == 0 or ring.used() >= ring.length:
                channel.ring_error = True
                return
            slot = ring.push()
            if opcode == 3:
                for axis in range(6):
                    self.cp_mem[axis][slot] = values[axis]
            elif opcode == 4:
                self.knot_mem[slot] = values[0]
            else:
                self.seg_mem0[slot] = values[0]
                self.seg_mem1[slot] = values[1]
        elif opcode != 2:
            self.bad_packet = True

    def channel_write(self, channel, address, value):
        if address == 0x00:
            if value & 1 and not channel.running:
                channel.start_pending = True
            if not value & 1 and channel.running:
                channel.stop_pending = True
        elif address in (0x02, 0x03, 0x04):
            ring = {0x02: channel.knots, 0x03: channel.points, 0x04: channel.segments}[address]
            base = value & (0xFF if address == 0x04 else 0x1FF)
            length = (value >> 16) & (0x1FF if address == 0x04 else 0x3FF)
            size = 256 if address == 0x04 else 512
            smallest = {0x02: 6, 0x03: 4, 0x04: 1}[address]
            valid = smallest <= length and base + length <= size
            if channel.running or ring.used() != 0 or not valid:
                channel.write_refused = True
                return
            ring.setup(base, length)
        elif address == 0x07:
            channel.feed_scale = value & 0xFFFF

    def global_write(self, address, value):
        if address == 0x02:
            self.tick_enable = bool(value & 1)

    # Core
    def evaluate(self, channel, u, second):
        knots = channel.knots
        points = channel.points
        knot_slot = channel.knot_slot
        point_slot = channel.point_slot

        # The evaluator counts indices modulo 1024; slots follow from the current span
        def knot_at(index):
            offset = (index - channel.span + 512) % 1024 - 512
            return self.knot_mem[knots.slot(knot_slot, offset)]

        def cp_at(index):
            offset = (index - channel.span + 512) % 1024 - 512
            slot = points.slot(point_slot, offset)
            return tuple(self.cp_mem[axis][slot] for axis in range(6))

        result = nurbs_eval.evaluate(knot_at, cp_at, u, channel.span, second, self.lanes)
        moved = (result['span'] - channel.span + 512) % 1024 - 512
        self.eval_log.append(dict(channel=channel.number, u=u, span=channel.span, second=second,
                                  knot_slot=knot_slot, point_slot=point_slot,
                                  knot_slot_out=knots.slot(knot_slot, moved),
                                  point_slot_out=points.slot(point_slot, moved),
                                  result=result))
        return result

    def follow(self, channel, result):
        moved = (result['span'] - channel.span + 512) % 1024 - 512
        channel.knot_slot = channel.knots.slot(channel.knot_slot, moved)
        channel.point_slot = channel.points.slot(channel.point_slot, moved)
        channel.span = result['span']

    def stop(self, channel):
        channel.running = False
        channel.knots.empty_all()
        channel.points.empty_all()
        channel.segments.empty_all()

    def run_channel(self, channel):
        cycles = CHANNEL_BEGIN_CYCLES
        record = dict(channel=channel.number, evaluations=[], corrections=0)
        if channel.running and channel.stop_pending:
            channel.stop_pending = False
            self.stop(channel)
            return cycles, record
        channel.stop_pending = False
        if not channel.running and channel.start_pending:
            channel.start_pending = False
            channel.running = True
            channel.done = False
            channel.starved = False
            channel.knot_error = False
            channel.ring_error = False
            channel.write_refused = False
            channel.knot_count_base = channel.knots.read_count
            channel.point_count_base = channel.points.read_count
            channel.span = 3
            channel.knot_slot = channel.knots.slot(channel.knots.read_slot, 3)
            channel.point_slot = channel.points.slot(channel.points.read_slot, 3)
            channel.u = self.knot_mem[channel.knot_slot]
            cycles += START_READ_CYCLES
        if not channel.running:
            return cycles, record

        # Release knots and control points behind the span
        channel.knots.release_to((channel.knot_count_base + channel.span - 2) % 1024)
        channel.points.release_to((channel.point_count_base + channel.span - 3) % 1024)

        # Descriptor, read again on every tick until its segment ends
        if channel.segments.used() == 0:
            channel.starved = True
            return cycles, record
        channel.starved = False
        slot = channel.segments.read_slot
        word1 = self.seg_mem1[slot]
        end = (word1 >> 7) & 0x1FF
        # e - s modulo 512 runs from -16 to 495: an end index up to 16 below
        # the span lies inside a repeated knot and ends the segment at once
        end_offset = (end - channel.span) % 512
        end_behind = end_offset >= 496
        if end_behind:
            end_offset = 0
        end_knot = self.knot_mem[channel.knots.slot(channel.knot_slot, end_offset)]
        descriptor = dict(feed=self.seg_mem0[slot], tolerance=word1 >> 16,
                          last=bool(word1 & 1), end_knot=end_knot)

        # Taylor evaluation
        u0 = channel.u
        remaining = (descriptor['end_knot'] - u0) & MASK32
        if remaining & 0x80000000 or end_behind:
            remaining = 0
        first = self.evaluate(channel, u0, True)
        cycles += first['cycles']
        record['evaluations'].append(first['cycles'])
        if first['error']:
            channel.knot_error = True
            self.stop(channel)
            return cycles + ERROR_CYCLES, record
        self.follow(channel, first)
        taylor = taylor_step(descriptor['feed'], channel.feed_scale, descriptor['tolerance'],
                             first['h'], first['d1'], first['d2'], remaining)
        cycles += TAYLOR_ARITH_CYCLES
        record['taylor'] = taylor
        previous = first['c']
        offset = taylor['offset']
        travel = taylor['travel']

        # Point to fall back to: the last short chord, else the smallest offset
        fallback = None

        # Arc-length corrections
        step_cycles = []
        for index in range(1, CORRECTIONS + 1):
            u = (u0 + offset) & MASK32
            result = self.evaluate(channel, u, False)
            record['evaluations'].append(result['cycles'])
            if result['error']:
                cycles += result['cycles']
                channel.knot_error = True
                self.stop(channel)
                return cycles + ERROR_CYCLES, record
            self.follow(channel, result)
            correction = correction_step(result['c'], result['d1'], result['h'], previous,
                                         travel, taylor['travel_exponent'], offset, remaining,
                                         index)
            final = correction['accept'] or index == CORRECTIONS
            arith = CORR_ACCEPT_CYCLES if final else CORR_UPDATE_CYCLES
            step = result['cycles'] + arith
            step_cycles.append(step)
            cycles += step
            record['corrections'] = index
            if correction['accept']:
                channel.u = u
                channel.position = [round_position(value) for value in result['c']]
                break
            if (fallback is None or correction['short']
                    or (not fallback['short'] and offset < fallback['offset'])):
                fallback = dict(offset=offset, short=correction['short'], u=u,
                                position=[round_position(value) for value in result['c']],
                                span=channel.span, knot_slot=channel.knot_slot,
                                point_slot=channel.point_slot)
            if index == CORRECTIONS:
                offset = fallback['offset']
                channel.u = fallback['u']
                channel.position = fallback['position']
                channel.span = fallback['span']
                channel.knot_slot = fallback['knot_slot']
                channel.point_slot = fallback['point_slot']
                record['fallback'] = True
                record['fallback_short'] = fallback['short']
                break
            offset = correction['offset']
        record['step_cycles'] = step_cycles
        record['offset'] = offset
        record['travel'] = travel
        record['remaining'] = remaining
        record['speed'] = first['d1']

        # Segment end
        if offset == remaining:
            channel.segments.release_to((channel.segments.read_count + 1) % 512)
            if descriptor['last']:
                channel.done = True
                self.stop(channel)
        return cycles, record

    def tick(self):
        self.tick_sequence = (self.tick_sequence + 1) & 0xFFFF
        write = self.frames_unread < 8
        if not write:
            self.overflow = True
        frame = [0x10000000 | self.tick_sequence]
        cycles = TICK_START_CYCLES
        records = []
        for channel in self.channels:
            channel_cycles, record = self.run_channel(channel)
            channel_cycles += WORD_CYCLES
            record['cycles'] = channel_cycles
            record['taylor_part'] = channel_cycles - sum(record.get('step_cycles', []))
            cycles += channel_cycles
            records.append(record)
            self.channel_cycles = max(self.channel_cycles, channel_cycles)
            for step in record.get('step_cycles', []):
                self.step_cycles = max(self.step_cycles, step)
            frame.extend(value & MASK32 for value in channel.position)
        cycles += STATUS_CYCLES
        self.tick_cycles = max(self.tick_cycles, cycles)
        status = 0
        for channel in self.channels:
            status |= int(channel.running) << channel.number
            status |= int(channel.starved and channel.running) << (8 + channel.number)
            status |= int(channel.knot_error or channel.ring_error) << (16 + channel.number)
        status |= int(self.overflow) << 24
        status |= int(self.bist_lost) << 25
        frame.append(status)
        self.log.append(records)
        if write:
            return frame
        return None


def packet_header(opcode, unit, address=0):
    return (opcode << 12) | (unit << 8) | address


def split(value):
    value &= MASK32
    return [value & 0xFFFF, value >> 16]


def register_write(unit, address, value):
    return [packet_header(1, unit, address)] + split(value)


class Program:
    # One channel's curve as the host streams it: knots, weighted points, descriptors

    def __init__(self, channel, knots, points, segments, knot_base=0, point_base=0,
                 segment_base=0, knot_length=None, point_length=None, segment_length=None,
                 feed_scale=0x8000):
        self.channel = channel
        self.knots = [value & MASK32 for value in knots]
        self.points = points
        self.segments = segments
        self.knot_base = knot_base
        self.point_base = point_base
        self.segment_base = segment_base
        self.knot_length = knot_length or len(knots)
        self.point_length = point_length or len(points)
        self.segment_length = segment_length or len(segments)
        self.feed_scale = feed_scale

    def setup_words(self):
        c = self.channel
        words = register_write(c, 0x02, (self.knot_length << 16) | self.knot_base)
        words += register_write(c, 0x03, (self.point_length << 16) | self.point_base)
        words += register_write(c, 0x04, (self.segment_length << 16) | self.segment_base)
        if self.feed_scale != 0x8000:
            words += register_write(c, 0x07, self.feed_scale)
        return words

    def data_words(self):
        # Knots up to k(e+3) and points up to P(e) go ahead of the descriptor ending at e
        c = self.channel
        words = []
        knots_sent = 0
        points_sent = 0
        for feed, tolerance, end, last in self.segments:
            while knots_sent < min(end + 4, len(self.knots)):
                words += [packet_header(4, c)] + split(self.knots[knots_sent])
                knots_sent += 1
            while points_sent < min(end + 1, len(self.points)):
                words += [packet_header(3, c)]
                for value in self.points[points_sent]:
                    words += split(value)
                points_sent += 1
            word1 = (tolerance << 16) | ((end & 0x1FF) << 7) | int(last)
            words += [packet_header(5, c)] + split(feed) + split(word1)
        while knots_sent < len(self.knots):
            words += [packet_header(4, c)] + split(self.knots[knots_sent])
            knots_sent += 1
        while points_sent < len(self.points):
            words += [packet_header(3, c)]
            for value in self.points[points_sent]:
                words += split(value)
            points_sent += 1
        return words


def program_stream(programs):
    words = []
    for program in programs:
        words += program.setup_words()
    for program in programs:
        words += program.data_words()
    for program in programs:
        words += register_write(program.channel, 0x00, 1)
    words += register_write(15, 0x02, 1)
    return words


def run_stream(words, ticks, lanes=3):
    chip = Chip(lanes)
    for word in words:
        chip.host_word(word)
    frames = []
    for _ in range(ticks):
        frame = chip.tick()
        if frame is not None:
            frames.append(frame)
    return chip, frames


def schedule_bounds(lanes):
    # Longest paths that the schedule allows: four window reads in a correction,
    # one in the Taylor evaluation because u0 was evaluated at the end of the last tick
    correction_eval = nurbs_eval.schedule(nurbs_eval.WINDOW_READS, lanes, False)
    taylor_eval = nurbs_eval.schedule(1, lanes, True)
    step = correction_eval + CORR_UPDATE_CYCLES
    last_step = correction_eval + CORR_ACCEPT_CYCLES
    taylor = CHANNEL_BEGIN_CYCLES + START_READ_CYCLES + taylor_eval + TAYLOR_ARITH_CYCLES + WORD_CYCLES
    channel = taylor + (CORRECTIONS - 1) * step + last_step
    tick = TICK_START_CYCLES + CHANNELS * channel + STATUS_CYCLES
    return step, taylor, channel, tick


def measured(programs, ticks, lanes):
    chip, _ = run_stream(program_stream(programs), ticks, lanes)
    taylor = max(record['taylor_part'] for records in chip.log for record in records
                 if record['evaluations'])
    return chip.step_cycles, taylor, chip.channel_cycles, chip.tick_cycles


def random_programs(seed):
    # Six random polynomial or rational curves, one segment per span
    import math
    import random
    import make_cases
    generator = random.Random(seed)
    programs = []
    for channel in range(CHANNELS):
        spans = generator.randint(6, 14)
        rational = generator.random() < 0.5
        stride = generator.uniform(200.0, 20000.0)
        position = [0.0] * AXES
        angle = generator.uniform(0.0, 2.0 * math.pi)
        points = []
        for _ in range(spans + 8):
            angle += generator.uniform(-1.5, 1.5)
            position[0] += stride * math.cos(angle) * generator.uniform(0.2, 1.5)
            position[1] += stride * math.sin(angle) * generator.uniform(0.2, 1.5)
            for axis, share in ((2, 0.3), (3, 0.2), (4, 0.2)):
                position[axis] += generator.uniform(-1.0, 1.0) * stride * share
            weight = generator.uniform(0.3, 3.0) if rational else 1.0
            points.append(make_cases.weighted(position, weight))
        knots = [0] * 4
        knot = 0
        while len(knots) < spans + 8:
            knot += generator.randint(1 << 18, 1 << 26)
            repeats = 1 if generator.random() < 0.85 else generator.randint(2, 3)
            knots += [knot] * repeats
        origin = generator.randint(0, 1 << 30)
        knots = [(origin + value) & MASK32 for value in knots[:spans + 8]]
        points = points[:len(knots) - 4]
        ends = list(range(4, len(knots) - 4))
        segments = []
        for index, end in enumerate(ends):
            travel = math.exp(generator.uniform(math.log(0.5), math.log(15000.0)))
            tolerance = 0 if generator.random() < 0.5 else generator.randint(1, 2000)
            segments.append((make_cases.feed(travel), tolerance, end, index == len(ends) - 1))
        programs.append(Program(channel, knots, points, segments, knot_base=80 * channel,
                                point_base=80 * channel, segment_base=40 * channel,
                                knot_length=80, point_length=80, segment_length=40))
    return programs


def chord_check(seeds, ticks):
    # Hold every tick's chord to 1.415 V + 1/8 nm plus the evaluator's step
    # and the rounding of both frames, and u to at least one LSB per tick
    import math
    counts = dict(ticks=0, over=0, still=0, short=0, ends=0)
    for seed in seeds:
        chip = Chip(2)
        for word in program_stream(random_programs(seed)):
            chip.host_word(word)
        last = {}
        for _ in range(ticks):
            before = {channel.number: channel.u for channel in chip.channels}
            chip.tick()
            for record in chip.log[-1]:
                channel = chip.channels[record['channel']]
                position = [signed32(value) for value in channel.position]
                if 'travel' in record and channel.number in last:
                    travel = record['travel'] / 65536.0
                    chord = math.sqrt(sum((a - b) ** 2 for a, b in zip(position, last[channel.number])))
                    speed = math.sqrt(sum(value * value for value in record['speed'])) / 65536.0
                    bound = 1.415 * travel + 0.125 + speed / (1 << nurbs_eval.BASIS_BITS) + math.sqrt(AXES)
                    counts['ticks'] += 1
                    ended = record['offset'] == record['remaining']
                    counts['ends'] += ended
                    counts['short'] += bool(record.get('fallback_short'))
                    if chord > bound:
                        counts['over'] += 1
                        print('nurbs_model: seed %d channel %d chord %.3f nm above its bound %.3f nm'
                              % (seed, channel.number, chord, bound))
                    if travel > 0 and record['remaining'] > 0 and channel.u == before[channel.number]:
                        counts['still'] += 1
                        print('nurbs_model: seed %d channel %d held u at %08x' % (seed, channel.number,
                                                                                channel.u))
                last[channel.number] = position
    return counts


def main():
    import make_cases

    worst = [
        ('triple knot span entry', make_cases.knots_programs, 20),
        ('rational spans', make_cases.rational_arc_programs, 36),
        ('binding limiter', make_cases.limiter_programs, 30),
        ('six channels', make_cases.workload_programs, 24),
    ]
    print('nurbs_model: cycle schedule in CLK_CORE cycles')
    print('%-5s %-24s %6s %7s %8s %6s' % ('lanes', 'case', 'step', 'taylor', 'channel', 'tick'))
    failed = False
    for lanes in (2, 3, 4):
        step_bound, taylor_bound, channel_bound = BOUNDS[lanes]
        for name, builder, ticks in worst:
            figures = measured(builder(), ticks, lanes)
            print('%-5d %-24s %6d %7d %8d %6d' % ((lanes, name) + figures))
        figures = schedule_bounds(lanes)
        print('%-5d %-24s %6d %7d %8d %6d' % ((lanes, 'schedule worst case') + figures))
        print('%-5d %-24s %6d %7d %8d %6d' % (lanes, 'specification bound', step_bound, taylor_bound,
                                             channel_bound, 3750))
        if (figures[0] > step_bound or figures[1] > taylor_bound or figures[2] > channel_bound
                or figures[3] > 3750):
            failed = True
    counts = chord_check(range(4), 120)
    print('nurbs_model: %(ticks)d random ticks, %(ends)d segment ends, %(short)d short fallbacks, '
          '%(over)d chords over their bound, %(still)d with u held' % counts)
    if counts['over'] or counts['still']:
        failed = True
    print('nurbs_model: %s' % ('FAIL, a bound is exceeded' if failed else 'PASS, every bound holds'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
