# ==============================================================================
# vectors.py
# Testbench programs and cell vectors from the model
# ==============================================================================

import argparse
import copy
import itertools
from pathlib import Path

from .cells import cell_count, cut_packet, pattern_packet
from .subsystem import (REG_COMMIT, REG_CORR_COUNT, REG_CTRL, REG_ECC_INJECT, REG_ID,
                        REG_SCRATCH, REG_STATUS, REG_WRED_SHIFT, AqmModel, ID_VALUE,
                        map_address, profile_address)

GENERATOR = "python3 -m aqm_model.vectors (model/aqm_model/vectors.py)"

# ============================================================================
# Program words
# ============================================================================

OP_END = 0x00
OP_APB_WRITE = 0x01
OP_APB_READ = 0x02
OP_PACKET = 0x03
OP_SETTLE = 0x04
OP_DRAIN = 0x05
OP_GROUP = 0x06
OP_DEQUEUE = 0x07
OP_CORRUPT = 0x08
OP_WAIT = 0x09
OP_SYNC = 0x0A
OP_SWEEP = 0x0B
OP_RANGE = 0x0C
OP_RAPID = 0x0D

ANY = 0xFFFF
KIND_CODE = {"data": 0, "marker": 1, "empty": 2, "error": 3}

PRIMER_VOQ = 255
PROFILES = 9


def word(op, **fields):
    value = op << 120
    layout = {
        "error": (112, 1), "addr": (96, 12), "expect": (32, 32), "data": (0, 32),
        "mask": (0, 32),
        "slice": (112, 2), "voq": (104, 8), "dp": (96, 2), "length": (80, 16),
        "seed": (48, 32), "gap": (40, 8), "group": (32, 8), "cells": (16, 16),
        "marker": (8, 2), "count": (0, 16), "kind": (0, 4), "cycles": (0, 32),
        "stride": (16, 8),
    }
    for name, number in fields.items():
        low, width = layout[name]
        if not 0 <= number < 1 << width:
            raise ValueError("%s = %d does not fit %d bits" % (name, number, width))
        value |= number << low
    return value


class ProgramError(Exception):
    pass


class Program:
    """A testbench program, with the model run beside it.

    Packets of one phase (up to a sync or settle) run in every order of the
    four slices and with back-to-back or spaced A1 cycles. A packet's expected
    outcome is written only where all of these agree.
    """

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.words = []
        self.models = [AqmModel(reserve_at_init=True), AqmModel(reserve_at_init=False)]
        self.phase = []
        self.results = {}
        self.cycle = 10000
        self.seed = 1
        self.packets = 0
        self.random_allowed = False

    # ------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------

    def write(self, addr, data):
        self._flush()
        errors = {model.apb_write(addr, data) for model in self.models}
        if len(errors) != 1:
            raise ProgramError("write 0x%03x differs between model options" % addr)
        self.words.append(word(OP_APB_WRITE, addr=addr, data=data, error=int(errors.pop())))

    def read(self, addr, mask=0xFFFFFFFF):
        self._flush()
        answers = {model.apb_read(addr) for model in self.models}
        if len(answers) != 1:
            raise ProgramError("read 0x%03x differs between model options" % addr)
        data, error = answers.pop()
        self.words.append(word(OP_APB_READ, addr=addr, expect=data & mask, mask=mask,
                               error=int(error)))
        return data

    def profile(self, profile, precedence, min_th=0xFFFF, max_th=0xFFFF, slope=0,
                tail_limit=0xFFFF):
        self.write(profile_address(profile, precedence, 0), min_th | max_th << 16)
        self.write(profile_address(profile, precedence, 4), slope)
        self.write(profile_address(profile, precedence, 8), tail_limit)

    def map_voqs(self, assignment):
        words = {}
        for voq, profile in assignment.items():
            words.setdefault(voq // 8, [0] * 8)
        for index in words:
            for lane in range(8):
                words[index][lane] = self.models[0].shadow.voq_map[8 * index + lane]
        for voq, profile in assignment.items():
            words[voq // 8][voq % 8] = profile
        for index, lanes in sorted(words.items()):
            self.write(map_address(8 * index), sum(p << 4 * i for i, p in enumerate(lanes)))

    def commit(self):
        self.write(REG_COMMIT, 1)

    # ------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------

    def packet(self, slice_index, voq, dp, length, gap=0, group=0, expect=None):
        """Queue a packet; `expect` may state the admitted cell count to require."""
        number = self.packets
        self.packets += 1
        self.phase.append((number, slice_index, voq, dp, length, self.seed, gap, group, expect))
        self.seed += 1
        return number

    def sync(self):
        self._flush()
        self.words.append(word(OP_SYNC))

    def _run_phase(self, model, order, spaced):
        queues = {s: [] for s in range(4)}
        for entry in self.phase:
            number, slice_index, voq, dp, length, _, _, _, _ = entry
            count = cell_count(length)
            for index in range(count):
                nbytes = min(240, length - 240 * index)
                queues[slice_index].append((number, voq, dp, index == 0, index == count - 1,
                                            nbytes))
        outcome = {}
        step = 0
        while any(queues.values()):
            for slice_index in order:
                if not queues[slice_index]:
                    continue
                number, voq, dp, first, last, nbytes = queues[slice_index].pop(0)
                cycle = None if spaced else self.cycle + step
                reply = model.request(slice_index, voq, dp, first, last, nbytes, cycle=cycle)
                admitted, markers = outcome.get(number, (0, 0))
                outcome[number] = (admitted + reply.admit, markers + reply.marker)
                step += 1
        return outcome

    def _flush(self):
        if not self.phase:
            return
        variants = []
        finals = []
        for model in self.models:
            for order in itertools.permutations(range(4)):
                for spaced in (False, True):
                    trial = copy.deepcopy(model)
                    variants.append(self._run_phase(trial, order, spaced))
                    finals.append(trial)
                    if trial.random_decisions and not self.random_allowed:
                        raise ProgramError("%s: a WRED decision fell between the thresholds"
                                           % self.name)
                    trial.random_decisions = 0
        for position, model in enumerate(self.models):
            self.models[position] = finals[position * 48]
        for entry in self.phase:
            number, slice_index, voq, dp, length, seed, gap, group, expect = entry
            outcomes = {variant[number] for variant in variants}
            if len(outcomes) == 1 and expect != "any":
                cells, markers = outcomes.pop()
            else:
                cells, markers = ANY, 2
            if expect not in (None, "any") and expect != cells:
                raise ProgramError("%s: packet %d gives %s cells, %d wanted"
                                   % (self.name, number, cells, expect))
            self.results[number] = (cells, markers)
            self.words.append(word(OP_PACKET, slice=slice_index, voq=voq, dp=dp, length=length,
                                   seed=seed, gap=gap, group=group, cells=cells,
                                   marker=markers))
        self.group_totals = {}
        if self.random_allowed:
            self.phase = []
            self.cycle += 1000
            self.random_allowed = False
            return
        for group in {entry[7] for entry in self.phase if entry[7]}:
            totals = {sum(variant[entry[0]][0] for entry in self.phase if entry[7] == group)
                      for variant in variants}
            if len(totals) != 1:
                raise ProgramError("%s: group %d depends on the order" % (self.name, group))
            self.group_totals[group] = totals.pop()
        self.pending_groups = dict(self.group_totals)
        self.phase = []
        self.cycle += 1000

    def settle(self):
        self._flush()
        self.words.append(word(OP_SETTLE))
        for group, total in sorted(getattr(self, "pending_groups", {}).items()):
            self.words.append(word(OP_GROUP, group=group, count=total))
        self.pending_groups = {}

    def drain(self, voq, any_count=False):
        self._flush()
        counts = set()
        for model in self.models:
            count = 0
            while model.dequeue(voq).kind in ("data", "marker"):
                count += 1
            counts.add(count)
        held = [sorted(model.fabric) for model in self.models]
        for model, pointers in zip(self.models, held):
            for pointer in pointers:
                model.release(pointer)
        if any_count or len(counts) != 1:
            if not any_count:
                raise ProgramError("%s: drain of voq %d differs" % (self.name, voq))
            count = ANY
        else:
            count = counts.pop()
        self.words.append(word(OP_DRAIN, voq=voq, count=count))
        return count

    def dequeue(self, voq):
        self._flush()
        kinds = set()
        for model in self.models:
            response = model.dequeue(voq)
            kinds.add(response.kind)
            for pointer in sorted(model.fabric):
                model.release(pointer)
        if len(kinds) != 1:
            raise ProgramError("%s: dequeue of voq %d differs" % (self.name, voq))
        kind = kinds.pop()
        self.words.append(word(OP_DEQUEUE, voq=voq, kind=KIND_CODE[kind]))
        return kind

    def burst(self, voq, count):
        """Requests for one VOQ at the four-cycle limit, each one dequeueing."""
        self._flush()
        for model in self.models:
            for _ in range(count):
                if model.dequeue(voq).kind not in ("data", "marker"):
                    raise ProgramError("%s: burst on voq %d runs past its cells"
                                       % (self.name, voq))
            for pointer in sorted(model.fabric):
                model.release(pointer)
        self.words.append(word(OP_DRAIN, voq=voq, gap=4, count=count))

    def rapid(self, voq, count, gap):
        """Requests for one VOQ `gap` cycles apart, below the four-cycle limit."""
        self._flush()
        dequeued = set()
        for model in self.models:
            before = model.counts["deq"]
            for index in range(count):
                model.dequeue(voq, cycle=self.cycle + gap * index)
            for pointer in sorted(model.fabric):
                model.release(pointer)
            dequeued.add(model.counts["deq"] - before)
        self.cycle += 1000
        if len(dequeued) != 1:
            raise ProgramError("%s: rapid requests on voq %d differ" % (self.name, voq))
        self.words.append(word(OP_RAPID, voq=voq, gap=gap, cells=count, count=dequeued.pop()))

    def band(self, probes, group, low, high):
        """Packets decided between the WRED thresholds.

        The LFSR value of each decision is not seen at the pins, so only the
        group's admitted total is bounded. The models' state afterwards
        depends on the LFSR, so the packets' VOQs must not be judged again.
        """
        self._flush()
        if getattr(self, "pending_groups", {}):
            raise ProgramError("%s: a band follows a phase that was not settled" % self.name)
        for slice_index, voq, dp, length in probes:
            self.packet(slice_index, voq, dp, length, group=group, expect="any")
        self.random_allowed = True
        self._flush()
        self.words.append(word(OP_SETTLE))
        self.words.append(word(OP_RANGE, group=group, count=low, cells=high))

    def sweep(self, base, stride, count):
        """Requests in every cycle to empty VOQs, which change nothing."""
        self._flush()
        for index in range(count):
            voq = base + stride * index
            if any(model.occupancy(voq) for model in self.models):
                raise ProgramError("%s: swept voq %d is not empty" % (self.name, voq))
        self.words.append(word(OP_SWEEP, voq=base, stride=stride, count=count))

    def sweep_stop(self):
        self._flush()
        self.words.append(word(OP_SWEEP, count=0))

    def corrupt(self, voq):
        self.words.append(word(OP_CORRUPT, voq=voq))

    def wait(self, cycles):
        self._flush()
        self.words.append(word(OP_WAIT, cycles=cycles))

    def primers(self):
        """Two single-cell packets a slice, admitted or not.

        The first packet after a core reset is discarded whole, and the second
        leaves each slice's end-marker reserve filled.
        """
        for slice_index in range(4):
            self.packet(slice_index, PRIMER_VOQ, 0, 64, expect="any")
            self.packet(slice_index, PRIMER_VOQ, 0, 64, expect="any")
        self.settle()
        self.drain(PRIMER_VOQ, any_count=True)

    def text(self):
        self._flush()
        lines = ["// generated by %s" % GENERATOR,
                 "// %s: %s" % (self.name, self.description)]
        lines += ["%032x" % value for value in self.words + [word(OP_END)]]
        return "\n".join(lines) + "\n"


# ============================================================================
# Programs
# ============================================================================

def open_profile(program, profile):
    for precedence in range(4):
        program.profile(profile, precedence)


def start(program):
    open_profile(program, 0)
    program.commit()
    program.write(REG_CTRL, 1)
    program.primers()


def trim_program():
    program = Program("trim", "WRED refusal, tail-drop of middle and last cells, "
                      "four slices trimming at once")
    start(program)
    program.profile(1, 0, min_th=0, max_th=0)
    program.profile(1, 1, tail_limit=3)
    program.profile(1, 2, tail_limit=4)
    program.profile(1, 3, tail_limit=2)
    program.map_voqs({voq: 1 for voq in list(range(32, 40)) + list(range(44, 48))})
    program.commit()

    # One case a slice, each on its own queue
    program.sync()
    program.packet(0, 32, 0, 6 * 240, expect=0)
    program.packet(0, 40, 0, 700, expect=3)
    program.packet(1, 34, 1, 6 * 240, expect=3)
    program.packet(1, 34, 1, 500, expect=0)
    program.packet(1, 41, 1, 240, expect=1)
    program.packet(2, 35, 2, 4 * 240 + 17, expect=4)
    program.packet(2, 42, 2, 1, expect=1)
    program.packet(3, 36, 1, 3 * 240 + 10, expect=3)
    program.packet(3, 43, 3, 2000, expect=9)
    program.settle()

    # Four slices trimming in the same slots
    program.sync()
    for slice_index in range(4):
        program.packet(slice_index, 44 + slice_index, 3, 6 * 240, expect=2)
    for slice_index in range(4):
        program.packet(slice_index, 44 + slice_index, 3, 240, gap=3, expect=0)
    program.settle()

    for voq in (32, 34, 35, 36, 40, 41, 42, 43, 44, 45, 46, 47):
        program.drain(voq)

    # Every profile entry in use, each with its own tail limit
    sweep = []
    for entry in range(4 * PROFILES):
        profile, precedence = divmod(entry, 4)
        voq = 100 + 4 * entry + entry % 4
        program.profile(profile, precedence, tail_limit=1 + entry % 3)
        sweep.append((voq, profile, precedence, 1 + entry % 3))
    program.map_voqs({voq: profile for voq, profile, _, _ in sweep})
    program.commit()
    program.sync()
    for entry, (voq, _, precedence, tail_limit) in enumerate(sweep):
        program.packet(entry % 4, voq, precedence, 4 * 240, expect=tail_limit)
    program.settle()
    for voq, _, _, _ in sweep:
        program.drain(voq)
    return program


def incast_program():
    program = Program("incast", "first cells of four slices to one queue, "
                      "stored average and forwarded counters")
    start(program)
    program.write(REG_WRED_SHIFT, 1)
    program.commit()

    fill = 20
    program.packet(0, 50, 0, fill * 240, expect=fill)
    program.settle()

    # Average after the incast, found by running the model
    trial = copy.deepcopy(program.models[0])
    occupancy = trial.occupancy(50)
    average = trial.average[50]
    for step in range(4):
        average += (occupancy + step - average) >> 1
    probe_refuse = average
    after_probe = average + ((occupancy + 4 - average) >> 1)
    probe_pass = after_probe + 1
    lost_update = (occupancy + 3) >> 1
    if lost_update >= probe_refuse:
        raise ProgramError("incast: the probe cannot tell a lost update")

    program.profile(2, 0, min_th=probe_refuse, max_th=probe_refuse)
    program.profile(2, 1, min_th=probe_pass, max_th=probe_pass)
    program.profile(3, 0, tail_limit=2)
    program.map_voqs({50: 2, 51: 3})
    program.commit()

    program.sync()
    for slice_index in range(4):
        program.packet(slice_index, 50, 0, 100, expect=1)
    program.settle()
    for model in program.models:
        if model.average[50] != probe_refuse:
            raise ProgramError("incast: average %d, %d computed" % (model.average[50],
                                                                   probe_refuse))
    program.packet(0, 50, 0, 60, expect=0)
    program.settle()
    program.packet(0, 50, 1, 60, expect=1)
    program.settle()

    # A first cell whose average equals min_th passes whatever the LFSR
    average = program.models[0].average[50]
    program.profile(2, 2, min_th=average, max_th=average + 1000, slope=255)
    program.commit()
    program.packet(1, 50, 2, 60, expect=1)
    program.settle()

    program.sync()
    for slice_index in range(4):
        program.packet(slice_index, 51, 0, 200, group=1)
    program.settle()

    program.sync()
    for slice_index in range(4):
        program.packet(slice_index, 52, slice_index, 3 * 240)
    program.settle()

    program.drain(50)
    program.drain(51)
    program.drain(52)

    average_probes(program)
    dequeue_count_probes(program)
    threshold_probes(program)
    slope_probes(program)
    band_probes(program)
    return program


def average_probes(program):
    # Middle cells of VOQs 111 to 113 follow first cells of VOQ 110, whose
    # average is high, in consecutive slots. Their own averages stay 0, which
    # a probe with min_th = max_th = 1 shows.
    program.write(REG_WRED_SHIFT, 0)
    program.profile(4, 0)
    program.profile(4, 1, min_th=1, max_th=1)
    program.map_voqs({voq: 4 for voq in range(110, 114)})
    program.commit()
    program.packet(0, 110, 0, 20 * 240, expect=20)
    program.settle()
    program.packet(0, 110, 0, 60, expect=1)
    program.settle()

    program.sync()
    for _ in range(12):
        program.packet(0, 110, 0, 100, expect=1)
    for slice_index in range(1, 4):
        program.packet(slice_index, 110 + slice_index, 0, 8 * 240, expect=8)
    program.settle()
    program.sync()
    for slice_index in range(1, 4):
        program.packet(slice_index, 110 + slice_index, 1, 60, expect=1)
    program.settle()
    for voq in range(110, 114):
        program.drain(voq)


def dequeue_count_probes(program):
    # Occupancy after dequeues, seen through a tail limit of 4. VOQs 100 to
    # 103 share one word of the dequeue-count copy.
    program.profile(1, 0, tail_limit=4)
    program.map_voqs({voq: 1 for voq in range(100, 108)})
    program.commit()
    program.sync()
    for voq in range(100, 108):
        program.packet(voq % 4, voq, 0, 4 * 240, expect=4)
    program.settle()

    # Single dequeues on 100 to 103, requests at the four-cycle limit on 104 to 107
    for voq in range(100, 104):
        program.dequeue(voq)
        program.dequeue(voq)
    for voq in range(104, 108):
        program.burst(voq, 3)
    program.sync()
    for voq in range(100, 104):
        program.packet(voq % 4, voq, 0, 4 * 240, expect=2)
    for voq in range(104, 108):
        program.packet(voq % 4, voq, 0, 4 * 240, expect=3)
    program.settle()
    for voq in range(100, 108):
        program.drain(voq)


def threshold_probes(program):
    # Every bit of min_th and max_th of every profile entry decides one probe.
    # A shift of 3 keeps the average of a VOQ at 0 while it holds fewer than
    # eight cells, so each probe compares the thresholds with 0.
    entries = [divmod(entry, 4) for entry in range(4 * PROFILES)]
    voqs = [64 + entry for entry in range(4 * PROFILES)]
    program.write(REG_WRED_SHIFT, 3)
    for profile, precedence in entries:
        program.profile(profile, precedence, min_th=0, max_th=0, slope=0)
    program.map_voqs({voq: profile for voq, (profile, _) in zip(voqs, entries)})
    program.commit()

    rounds = [(0, 0, 0)]
    rounds += [(1 << bit, 0, 1) for bit in range(16)]
    rounds += [(0, 1 << bit, 1) for bit in range(16)]
    for number, (min_th, max_th, cells) in enumerate(rounds):
        for profile, precedence in entries:
            program.write(profile_address(profile, precedence, 0), min_th | max_th << 16)
        program.commit()
        program.sync()
        for entry, voq in enumerate(voqs):
            program.packet(entry % 4, voq, entries[entry][1], 64, expect=cells)
        program.settle()
        if number % 6 == 5 or number == len(rounds) - 1:
            for voq in voqs:
                program.drain(voq)


HIGH_VOQ = 120
HIGH_FILL = 256


def slope_probes(program):
    # VOQ 120 is filled until its average passes 4,096, with a shift of 0 so
    # that the average follows the occupancy. Every profile entry then has
    # min_th 0, a max_th above the average and a slope of 0 from the
    # threshold probes, so each probe passes. A slope bit read as 1 would give
    # a refusal limit of at least 65,535 from bit 4 up.
    program.write(REG_WRED_SHIFT, 0)
    program.map_voqs({HIGH_VOQ: 0})
    program.commit()
    program.sync()
    for number in range(16):
        program.packet(number % 4, HIGH_VOQ, 0, HIGH_FILL * 240, expect=HIGH_FILL)
    program.settle()
    program.packet(0, HIGH_VOQ, 0, 60, expect=1)
    program.settle()

    for model in program.models:
        if model.average[HIGH_VOQ] < 4096:
            raise ProgramError("slope probes: average %d below 4096" % model.average[HIGH_VOQ])
        for profile in range(PROFILES):
            for precedence in range(4):
                entry = model.active.profiles[profile][precedence]
                if entry.min_th != 0 or entry.slope != 0 or entry.max_th <= 8192:
                    raise ProgramError("slope probes: profile %d, %d is not open between "
                                       "the thresholds" % (profile, precedence))

    for profile in range(PROFILES):
        program.map_voqs({HIGH_VOQ: profile})
        program.commit()
        program.sync()
        for precedence in range(4):
            program.packet(precedence, HIGH_VOQ, precedence, 60, expect=1)
        program.settle()


def band_probes(program):
    # First cells with a refusal limit of 32,768 between the thresholds are
    # refused about half the time. A shift of 7 holds the average still while
    # the probes add fewer than 128 cells. These probes come last, because
    # the model cannot follow the queue after them.
    averages = {model.average[HIGH_VOQ] for model in program.models}
    if len(averages) != 1:
        raise ProgramError("band probes: the models differ on the average")
    average = averages.pop()
    profile = program.models[0].active.voq_map[HIGH_VOQ]
    program.write(REG_WRED_SHIFT, 7)
    program.profile(profile, 0, min_th=average - 256, max_th=0xFFFF, slope=128)
    program.commit()

    count = 64
    limit = 256 * 128
    refuse = (limit - 1) / 65535
    mean = count * (1 - refuse)
    sigma = (count * refuse * (1 - refuse)) ** 0.5
    low = max(0, int(mean - 6 * sigma))
    high = min(count, int(mean + 6 * sigma + 0.999))
    probes = [(number % 4, HIGH_VOQ, 0, 60) for number in range(count)]
    program.band(probes, group=2, low=low, high=high)


def ecc_program():
    program = Program("ecc", "single-bit correction, double-bit detection, frozen queue")
    start(program)

    program.write(REG_ECC_INJECT, 1)
    program.packet(0, 60, 0, 300, expect=2)
    program.settle()
    program.read(REG_ECC_INJECT)
    program.dequeue(60)
    program.dequeue(60)
    program.read(REG_CORR_COUNT)

    program.write(REG_ECC_INJECT, 2)
    program.packet(1, 61, 0, 480, expect=2)
    program.settle()
    program.corrupt(61)
    program.dequeue(61)
    program.read(REG_STATUS)
    program.dequeue(61)

    program.write(REG_ECC_INJECT, 2)
    program.packet(2, 62, 0, 100, expect=1)
    program.settle()
    program.corrupt(62)
    program.dequeue(62)
    program.read(REG_STATUS)

    program.packet(3, 61, 0, 100, expect=0)
    program.packet(3, 63, 0, 100, expect=1)
    program.settle()
    program.dequeue(61)
    program.dequeue(63)
    program.dequeue(63)

    # Injected link writes held in bank 3's write queue by dequeue reads of
    # that bank in every cycle (VOQs 3, 7, 11 and 15)
    for inject, voq in ((1, 59), (2, 55)):
        program.sweep(3, 4, 4)
        program.write(REG_ECC_INJECT, inject)
        program.packet(0, voq, 0, 100, expect=1)
        program.settle()
        program.sweep_stop()
        program.read(REG_ECC_INJECT)
        if inject == 2:
            program.corrupt(voq)
        program.dequeue(voq)
        program.read(REG_CORR_COUNT)
        program.read(REG_STATUS)

    # A corrected head met again by requests that come too soon, which
    # change nothing and count nothing
    for gap in (1, 2, 3):
        program.write(REG_ECC_INJECT, 1)
        program.packet(gap, 58, 0, 100, expect=1)
        program.settle()
        program.read(REG_ECC_INJECT)
        program.rapid(58, 4, gap)
        program.read(REG_CORR_COUNT)
    program.dequeue(58)
    return program


def apb_program():
    program = Program("apb", "register values, shadows, commit and errors")
    program.read(REG_ID)
    program.read(REG_SCRATCH)
    program.write(REG_SCRATCH, 0xA5C3_0F96)
    program.read(REG_SCRATCH)
    for low_bits in (1, 2, 3):
        program.read(REG_ID | low_bits)
        program.write(REG_SCRATCH | low_bits, 0x0000_5A5A)
        program.read(REG_CTRL | low_bits)
        program.write(REG_CTRL | low_bits, 1)
    program.read(REG_SCRATCH)
    program.write(REG_ID, 0)
    program.read(REG_ID)
    program.read(REG_CTRL)
    program.read(REG_STATUS)
    program.read(REG_WRED_SHIFT)
    program.write(REG_WRED_SHIFT, 0xFFFF_FFFD)
    program.read(REG_WRED_SHIFT)
    program.read(REG_ECC_INJECT)
    for addr in (0x014, 0x018, 0x01C, 0x020, 0x024):
        program.read(addr)
        program.write(addr, 1)
    program.write(REG_STATUS, 0)
    program.read(0x028)
    program.write(0x028, 0)
    for addr in (0x034, 0x03C, 0x0FC, 0x180, 0x200, 0x3FC, 0x40C, 0x41C, 0x5FC, 0x60C, 0x63C,
                 0x640, 0x648, 0x7C0, 0x7FC, 0x800, 0xFFC):
        program.read(addr)
        program.write(addr, 0)
    for index in (0, 17, 31):
        program.read(map_address(8 * index))
        program.write(map_address(8 * index), 0x1234_5670 + index)
        program.read(map_address(8 * index))
    for profile, precedence in ((0, 0), (3, 2), (3, 3), (8, 1), (8, 3)):
        for offset, value in ((0, 0x89AB_CDEF), (4, 0x1234_56FE), (8, 0xFEDC_BA98)):
            program.read(profile_address(profile, precedence, offset))
            program.write(profile_address(profile, precedence, offset), value)
            program.read(profile_address(profile, precedence, offset))
    program.read(profile_address(3, 0, 0))

    # Shadows act only after the commit
    program.map_voqs({voq: 0 for voq in range(256)})
    start(program)
    program.read(REG_CTRL)
    program.profile(0, 2, tail_limit=0)
    program.packet(0, 70, 2, 100, expect=1)
    program.settle()
    program.commit()
    program.packet(1, 71, 2, 100, expect=0)
    program.settle()
    program.map_voqs({72: 15, 73: 8, 74: 9})
    program.packet(2, 72, 0, 100, expect=1)
    program.settle()
    program.write(REG_COMMIT, 0)
    program.packet(3, 72, 0, 100, expect=1)
    program.settle()
    program.commit()
    program.read(map_address(72))
    program.packet(3, 72, 0, 100, expect=0)
    program.packet(0, 73, 0, 100, expect=0)
    program.packet(1, 74, 1, 300, expect=0)
    program.settle()
    open_profile(program, 8)
    program.commit()
    program.packet(0, 73, 1, 300, expect=2)
    program.packet(1, 74, 2, 100, expect=0)
    program.settle()
    program.drain(70)
    program.drain(71)
    program.drain(72)
    program.drain(73)

    # Every shadow register with a pattern and then its complement
    registers = [map_address(8 * index) for index in range(32)]
    registers += [profile_address(profile, precedence, offset) for profile in range(PROFILES)
                  for precedence in range(4) for offset in (0, 4, 8)]
    for complement in (0, 0xFFFFFFFF):
        for position, addr in enumerate(registers):
            program.write(addr, (0x9E3779B1 * (position + 1) & 0xFFFFFFFF) ^ complement)
        for addr in registers:
            program.read(addr)
    return program


PROGRAMS = {"trim": trim_program, "incast": incast_program, "ecc": ecc_program,
            "apb": apb_program}

# ============================================================================
# Cell vectors
# ============================================================================

CELL_PACKETS = [(0, 0, 1), (17, 1, 63), (200, 2, 64), (255, 3, 239), (1, 0, 240),
                (2, 1, 241), (99, 2, 1500), (128, 3, 9000)]


def cell_vectors():
    """Packet table and the model's cells, one 512-bit beat a line."""
    table = ["// generated by %s" % GENERATOR,
             "// cell_packets: voq, drop precedence, length, seed, first cell"]
    beats = ["// generated by %s" % GENERATOR,
             "// cells: four beats a cell, byte 0 in the low bits"]
    first = 0
    for seed, (voq, dp, length) in enumerate(CELL_PACKETS, start=0x100):
        cells = cut_packet(pattern_packet(seed, length), voq, dp)
        table.append("%012x%02x%02x%04x%08x%04x" % (0, voq, dp, length, seed, first))
        for cell in cells:
            beats += ["%0128x" % value for value in cell.beat_words()]
        first += len(cells)
    return "\n".join(table) + "\n", "\n".join(beats) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="output folder")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in PROGRAMS.items():
        (folder / ("%s.hex" % name)).write_text(build().text())
    table, beats = cell_vectors()
    (folder / "cell_packets.hex").write_text(table)
    (folder / "cells.hex").write_text(beats)


if __name__ == "__main__":
    main()
