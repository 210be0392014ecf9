#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases/ from the reference model."""

import argparse
import copy
import filecmp
import hashlib
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from front_end import (BoundaryChannel, EdgeChannel, LevelSamples,  # noqa: E402
                       RandomSamples, ReadChannel, SwitchedChannel, ToneSamples)
from rdc_model import (AxiSlave, MASK24, Reader, RdcTop, Tile, package_taps,  # noqa: E402
                       sat, sext, SYNC_LEN)

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
COMMITTED = CASES

# register offsets
ACT_ENABLE = 0x004
STATUS = 0x008
SCRATCH = 0x00C
TLOOP, GLOOP, LMS, SLICER, SYNC_PATTERN, SYNC_THRESHOLD, PHASE, FREQ, GAIN = \
    (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20)

# loop settings shared by the runs
KP_SHIFT = 10
KI_SHIFT = 3
KG_SHIFT = 2
STEP_SHIFT = 3
COMP_SHIFT = 2
THRESHOLD = 32
LEVEL = 64
SYNC_THR = 700
CENTRE_TAP = 2
PATTERN = 0xE9B3


def reader_base(reader):
    return 0x100 * (reader + 1)


def coef_addr(reader, tap):
    return reader_base(reader) + 0x80 + 4 * tap


def tloop_value(en=1, kp=KP_SHIFT, ki=KI_SHIFT, pi_delay=0):
    return en | kp << 4 | ki << 8 | pi_delay << 12


def lms_value(en=1, step=STEP_SHIFT, comp=COMP_SHIFT, batch_code=0):
    return en | step << 4 | comp << 8 | batch_code << 12


# packing into $readmemh lines

def pack(fields):
    value = 0
    width = 0
    for field, bits in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
        width += bits
    return value, width


def hex_line(fields, digits):
    value, width = pack(fields)
    assert width == digits * 4, (width, digits)
    return format(value, "0%dx" % digits)


def adc_bits(words):
    fields = []
    for reader in reversed(range(4)):
        for k in reversed(range(3)):
            fields.append((words[reader][k], 6))
    return fields


def stim_line(stim):
    fields = [(0, 1), (stim["rst_n"], 1), (stim["aresetn"], 1), (stim["awaddr"], 12),
              (stim["awvalid"], 1), (stim["wdata"], 32), (stim["wstrb"], 4),
              (stim["wvalid"], 1), (stim["bready"], 1), (stim["araddr"], 12),
              (stim["arvalid"], 1), (stim["rready"], 1)] + adc_bits(stim["adc"])
    return hex_line(fields, 35)


def expect_line(out, check):
    fields = [(0, 3), (check, 4)]
    for reader in reversed(range(4)):
        for k in reversed(range(3)):
            fields.append((out["det_data"][reader][k], 8))
    for name in ("det_valid", "det_sync"):
        fields.append((sum(out[name][r] << r for r in range(4)), 4))
    fields.append((sum(out["det_sync_phase"][r] << (2 * r) for r in range(4)), 8))
    fields.append((sum(out["vga_code"][r] << (8 * r) for r in range(4)), 32))
    fields.append((sum(out["pi_coarse"][r] << (7 * r) for r in range(4)), 28))
    fields += [(out["awready"], 1), (out["wready"], 1), (out["bvalid"], 1), (out["bresp"], 2),
               (out["arready"], 1), (out["rvalid"], 1), (out["rresp"], 2), (out["rdata"], 32)]
    return hex_line(fields, 55)


def tile_stim_line(inputs):
    (rst_n, clk_en, adc_word, mu, interp_a, interp_b, eq_a, eq_b, restart,
     cfg_we, cfg_addr, cfg_data) = inputs
    fields = [(0, 1), (rst_n, 1), (clk_en, 1)]
    fields += [(adc_word[k], 6) for k in reversed(range(3))]
    fields += [(mu, 6), (interp_a, 9), (interp_b, 9), (eq_a, 8), (eq_b, 8), (restart, 1),
               (cfg_we, 1), (cfg_addr, 5), (cfg_data, 16)]
    return hex_line(fields, 21)


def tile_expect_line(outputs, check):
    (interp, eq_xch, eq_sample, ted, ged, hit, metric, lms_valid, lms_tap, lms_data) = outputs
    fields = [(0, 3), (check, 1), (interp, 9), (eq_xch, 8), (eq_sample, 8), (ted, 10),
              (ged, 10), (hit, 1), (metric, 13), (lms_valid, 1), (lms_tap, 4), (lms_data, 16)]
    return hex_line(fields, 21)


# AXI manager

class AxiManager:
    """Drives one write and one read at a time from a list of transfers and
    reacts to the model's READY and VALID outputs. Signals change only on even
    cycles, right after an axi_clk edge."""

    def __init__(self):
        self.queue = []
        self.log = []
        self.write = None
        self.read = None
        self.signals = {"awaddr": 0, "awvalid": 0, "wdata": 0, "wstrb": 0, "wvalid": 0,
                        "bready": 1, "araddr": 0, "arvalid": 0, "rready": 1}

    def add(self, kind, addr, data=0, strobes=0xF, at=0, when=None, together=False,
            tag=None, bready_delay=0, lag=0, late=None, rready_delay=0):
        item = {"kind": kind, "addr": addr, "data": data, "strobes": strobes, "at": at,
                "when": when, "together": together, "tag": tag, "bready_delay": bready_delay,
                "lag": lag, "late": late, "rready_delay": rready_delay}
        self.queue.append(item)
        return item

    def busy(self):
        return bool(self.queue) or self.write is not None or self.read is not None

    def drop_all(self, cycle):
        for transfer in (self.write, self.read):
            if transfer is not None:
                transfer["item"]["result"] = ("dropped", cycle)
                self.log.append(transfer["item"])
        self.write = None
        self.read = None
        s = self.signals
        s.update(awvalid=0, wvalid=0, arvalid=0, awaddr=0, wdata=0, wstrb=0, araddr=0,
                 bready=1, rready=1)

    def drive(self, cycle, model, previous, in_reset):
        s = self.signals
        if cycle % 2:
            return dict(s)
        if in_reset:
            self.drop_all(cycle)
            return dict(s)

        # handshakes at this axi edge, from the last cycle's values
        if previous is not None:
            w = self.write
            if w is not None:
                if s["awvalid"] and previous["awready"]:
                    s["awvalid"] = 0
                    s["awaddr"] = 0
                    w["aw_cycle"] = cycle
                    w["item"]["aw_cycle"] = cycle
                if s["wvalid"] and previous["wready"]:
                    w["item"]["w_cycle"] = cycle
                    s["wvalid"] = 0
                    s["wdata"] = 0
                    s["wstrb"] = 0
                if s["bready"] and previous["bvalid"]:
                    w["item"]["result"] = ("b", previous["bresp"], w["start"],
                                           w.get("aw_cycle"), cycle)
                    self.log.append(w["item"])
                    self.write = None
            r = self.read
            if r is not None:
                if s["arvalid"] and previous["arready"]:
                    s["arvalid"] = 0
                    s["araddr"] = 0
                    r["ar_cycle"] = cycle
                if s["rready"] and previous["rvalid"]:
                    r["item"]["result"] = ("r", previous["rresp"], previous["rdata"],
                                           r["start"], r.get("ar_cycle"), cycle)
                    self.log.append(r["item"])
                    self.read = None

        # The late half of a write whose AW and W are apart. With a late
        # condition it waits for that instead of a count, as a master that
        # holds W back until it has read data.
        w = self.write
        if w is not None and w["wait"] > 0:
            late = w["item"]["late"]
            if late is None:
                w["wait"] -= 1
            elif late(model, cycle):
                w["wait"] = 0
            if w["wait"] == 0:
                item = w["item"]
                if item["lag"] > 0:
                    s.update(wdata=item["data"] & 0xFFFFFFFF, wstrb=item["strobes"], wvalid=1)
                else:
                    s.update(awaddr=item["addr"], awvalid=1)

        # bready hold-back for a slow response
        if self.write is not None and self.write["bready_wait"] > 0:
            self.write["bready_wait"] -= 2
            s["bready"] = 0 if self.write["bready_wait"] > 0 else 1
        else:
            s["bready"] = 1
        if self.read is not None and self.read["rready_wait"] > 0:
            self.read["rready_wait"] -= 2
            s["rready"] = 0 if self.read["rready_wait"] > 0 else 1
        else:
            s["rready"] = 1

        # start transfers in order
        while self.queue:
            item = self.queue[0]
            if item["at"] > cycle:
                break
            if item["when"] is not None and not item["when"](model, cycle):
                break
            idle = self.write is None and self.read is None
            if item["kind"] == "w":
                if self.write is not None or not (idle or item["together"]):
                    break
                self.write = {"item": item, "start": cycle, "bready_wait": item["bready_delay"],
                              "wait": abs(item["lag"])}
                if item["lag"] <= 0:
                    s.update(wdata=item["data"] & 0xFFFFFFFF, wstrb=item["strobes"], wvalid=1)
                if item["lag"] >= 0:
                    s.update(awaddr=item["addr"], awvalid=1)
                if item["bready_delay"]:
                    s["bready"] = 0
            else:
                if self.read is not None or not (idle or item["together"]):
                    break
                self.read = {"item": item, "start": cycle, "rready_wait": item["rready_delay"]}
                s.update(araddr=item["addr"], arvalid=1)
                if item["rready_delay"]:
                    s["rready"] = 0
            item["start"] = cycle
            self.queue.pop(0)
        return dict(s)


class HeldReadyManager(AxiManager):
    """Holds BREADY and RREADY low on the lines of held, through an AXI reset
    as well, where the manager itself would raise them."""

    def __init__(self):
        super().__init__()
        self.held = []

    def drive(self, cycle, model, previous, in_reset):
        signals = super().drive(cycle, model, previous, in_reset)
        if any(start <= cycle < end for start, end in self.held):
            signals.update(bready=0, rready=0)
        return signals


# scenario and simulation

class Scenario:
    def __init__(self, name, cycles, taps, seed):
        self.name = name
        self.cycles = cycles
        self.taps = taps
        self.seed = seed
        self.core_reset = [(0, 20)]
        self.axi_reset = [(0, 20)]
        self.manager = AxiManager()
        self.channels = [None] * 4
        self.extra_phase = [None] * 4
        self.pi_delay = [0] * 4
        self.traffic_start = None
        self.config_items = []
        self.hooks = []
        self.post_hooks = []
        self.info = [0] * 16
        self.traces = []

    def in_window(self, windows, cycle):
        return any(start <= cycle < end for start, end in windows)

    def rst_n(self, cycle):
        return 0 if self.in_window(self.core_reset, cycle) else 1

    def aresetn(self, cycle):
        # AXI inputs change only on even lines
        return 0 if self.in_window(self.axi_reset, cycle - cycle % 2) else 1

    def silent(self, reader, cycle):
        if self.traffic_start is None or cycle < self.traffic_start:
            return True
        # hold the ADC at zero through a core reset and a few cycles after it
        for start, end in self.core_reset:
            if start <= cycle < end + 8:
                return True
        return False

    def check_bits(self, cycle):
        if cycle < 16:
            return 0
        for start, end in self.core_reset:
            if start > 0 and start <= cycle < start + 16:
                return 0b1000
        return 0b1110

    def tile_check(self, cycle):
        if cycle < 20:
            return 0
        for start, end in self.core_reset:
            if start > 0 and start <= cycle < start + 18:
                return 0
        return 1

    def trace(self, reader, phase, name):
        """Writes the port trace of one tile as the tile run of that name."""
        self.traces.append((reader, phase, name))

    def write(self, addr, data, **kw):
        return self.manager.add("w", addr, data, **kw)

    def read(self, addr, **kw):
        return self.manager.add("r", addr, **kw)

    def configure_all(self, at=0, **kw):
        for r in range(4):
            self.configure_reader(r, at=at, **kw)

    def configure_reader(self, reader, at=0, pi_delay=0, loop=True, gain=True, lms=True,
                         batch_code=0, kp=KP_SHIFT, ki=KI_SHIFT, startup=True):
        base = reader_base(reader)
        items = [
            self.write(base + SLICER, THRESHOLD | LEVEL << 8, at=at),
            self.write(coef_addr(reader, 0), 0, at=at),
            self.write(coef_addr(reader, CENTRE_TAP), 256, at=at),
            self.write(base + SYNC_THRESHOLD, SYNC_THR, at=at),
            self.write(base + TLOOP, tloop_value(en=int(loop), kp=kp, ki=ki,
                                                 pi_delay=pi_delay), at=at),
            self.write(base + GLOOP, int(gain) | KG_SHIFT << 4, at=at),
            self.write(base + LMS, lms_value(en=int(lms), batch_code=batch_code), at=at),
        ]
        self.pi_delay[reader] = pi_delay
        if startup:
            self.config_items += items
        return items

    def adc(self, reader, cycle, coarse, vga):
        if self.silent(reader, cycle) or self.channels[reader] is None:
            return [0, 0, 0]
        delayed = max(cycle - self.pi_delay[reader], 0)
        extra = 0.0
        if self.extra_phase[reader] is not None:
            extra = self.extra_phase[reader](cycle)
        return self.channels[reader].sample_word(cycle, coarse[reader][delayed],
                                                 vga[reader][delayed], extra)


def simulate(scenario):
    model = RdcTop(scenario.taps)
    manager = scenario.manager
    coarse = [[] for _ in range(4)]
    vga = [[] for _ in range(4)]
    stim_lines = []
    stimuli = []
    expect_lines = []
    tile_inputs = [[] for _ in scenario.traces]
    tile_outputs = [[] for _ in scenario.traces]
    tile_checks = []
    outputs = []
    previous = None
    for cycle in range(scenario.cycles):
        out = model.outputs()
        outputs.append(out)
        for r in range(4):
            coarse[r].append(out["pi_coarse"][r])
            vga[r].append(out["vga_code"][r])

        # traffic begins once the configuration writes are answered
        if scenario.traffic_start is None:
            if cycle > 24 and all("result" in item for item in scenario.config_items):
                scenario.traffic_start = cycle + (cycle % 2)
        for hook in scenario.hooks:
            hook(scenario, model, cycle, out)

        aresetn = scenario.aresetn(cycle)
        axi_blocked = not aresetn or not scenario.aresetn(cycle - 2)
        axi = manager.drive(cycle, model, previous, in_reset=axi_blocked)
        stim = dict(axi)
        stim["rst_n"] = scenario.rst_n(cycle)
        stim["aresetn"] = aresetn
        stim["adc"] = [scenario.adc(r, cycle, coarse, vga) for r in range(4)]
        stim_lines.append(stim_line(stim))
        stimuli.append(stim)
        expect_lines.append(expect_line(out, scenario.check_bits(cycle)))
        for index, (r, p, _) in enumerate(scenario.traces):
            tile_inputs[index].append(model.tile_port_inputs(r, p))
            tile_outputs[index].append(model.tiles[r][p].outputs())
        tile_checks.append(scenario.tile_check(cycle))
        model.step(stim)
        for hook in scenario.post_hooks:
            hook(scenario, model, cycle)
        previous = out
    return {"model": model, "stim": stim_lines, "stimuli": stimuli, "expect": expect_lines,
            "tile_inputs": tile_inputs, "tile_outputs": tile_outputs,
            "tile_checks": tile_checks, "outputs": outputs}


def write_case(name, info, stim, expect):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "info.hex").write_text("".join(format(v & 0xFFFFFFFF, "08x") + "\n" for v in info))
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")


def store(scenario, result):
    info = list(scenario.info)
    info[0] = scenario.cycles
    write_case(scenario.name, info, result["stim"], result["expect"])
    for index, (reader, phase, name) in enumerate(scenario.traces):
        tile_info = [0] * 16
        tile_info[0] = scenario.cycles
        tile_info[6] = phase
        tile_info[7] = reader
        inputs = result["tile_inputs"][index]
        outputs = result["tile_outputs"][index]
        stim = [tile_stim_line(line) for line in inputs]
        expect = [tile_expect_line(line, check)
                  for line, check in zip(outputs, result["tile_checks"])]
        write_case(name, tile_info, stim, expect)


def standard_channels(scenario, ppm=0.0, words=None):
    words = words or scenario.cycles + 16
    for r in range(4):
        scenario.channels[r] = ReadChannel(scenario.seed * 10 + r, words, pw50=1.0,
                                           amplitude=16.0, ppm=ppm)


# runs

def run_workload(taps):
    sc = Scenario("workload", 3000, taps, seed=1)
    sc.trace(0, 1, "tile_workload")
    standard_channels(sc, ppm=-200.0)
    for r in range(4):
        sc.configure_reader(r, at=24)
        add_marks(sc, r, [3 * 900 + 50 * r, 3 * 1900 + 50 * r + 1])
    result = simulate(sc)
    outs = result["outputs"]
    strobes = [len(sync_strobes(outs, r)) for r in range(4)]
    first = next(n for n in range(sc.traffic_start, sc.cycles)
                 if all(outs[n]["det_valid"]))
    assert all(all(o["det_valid"]) for o in outs[first:]), "bubble in the workload window"
    sc.info[1] = first
    sc.info[2] = sc.cycles - 1
    samples = 12 * (sc.info[2] - sc.info[1] + 1)
    print("workload: window %d..%d, samples_per_cycle %.2f, sync strobes per reader %s"
          % (sc.info[1], sc.info[2], samples / (sc.info[2] - sc.info[1] + 1), strobes))
    return sc, result


def run_phase_step(taps, step_offset=200, step=2.5):
    """Readers 0 and 1 get the same noise-free stream. It holds a DC level whose
    equalized value sits one step above the slicer threshold, so the first
    stepped word, which reaches the errors of the word before it only through
    the interpolator's right-hand samples, flips a decision. A FREQ ramp,
    written while actuator 0 is stopped so that both readers restart on one
    edge, keeps the fractional phase at 32 or more."""
    sc = Scenario("phase_step", 1200, taps, seed=2)
    standard_channels(sc, ppm=-200.0)
    for r in (2, 3):
        sc.configure_reader(r, at=24)
    for r in (0, 1):
        base = reader_base(r)
        sc.config_items += [
            sc.write(base + SLICER, (4 * 10 - 1) | LEVEL << 8, at=24),
            sc.write(base + TLOOP, tloop_value(en=1, kp=13, ki=0), at=24),
        ]
    sc.config_items += [
        sc.write(ACT_ENABLE, 0b10, at=24),
        sc.write(reader_base(0) + FREQ, 1 << 14, at=24),
        sc.write(reader_base(1) + FREQ, 1 << 14, at=24),
        sc.write(ACT_ENABLE, 0b11, at=24),
    ]
    state = {}

    def place_step(scenario, model, cycle, out):
        if scenario.traffic_start is not None and "step" not in state:
            step_cycle = scenario.traffic_start + step_offset
            state["step"] = step_cycle
            data = ReadChannel(scenario.seed * 10, scenario.cycles + 16, pw50=1.0,
                               amplitude=16.0, noise=0.0)
            edge = EdgeChannel(data, step_cycle)
            scenario.channels[0] = edge
            scenario.channels[1] = edge
            scenario.extra_phase[1] = lambda c: step if c >= step_cycle else 0.0

    sc.hooks.append(place_step)
    result = simulate(sc)
    outs = result["outputs"]
    step_cycle = state["step"]
    for n in range(step_cycle + 15):
        assert outs[n]["pi_coarse"][0] == outs[n]["pi_coarse"][1], n
        assert outs[n]["det_data"][0] == outs[n]["det_data"][1], n
    differ = next(n for n in range(sc.cycles)
                  if outs[n]["pi_coarse"][0] != outs[n]["pi_coarse"][1])
    latency = differ - step_cycle
    print("phase_step: first stepped word in stim line %d, coarse codes differ in line %d,"
          " loop_latency_cycles %d" % (step_cycle, differ, latency))
    if latency != 15:
        raise SystemExit("phase_step: latency %d, expected 15" % latency)
    sc.info[3] = step_cycle
    sc.info[4] = 1
    sc.info[5] = 0
    return sc, result


def add_marks(scenario, reader, positions, pattern=PATTERN):
    for position in positions:
        scenario.channels[reader].insert_mark(position, pattern)


def sync_strobes(outputs, reader):
    return [(n, o["det_sync_phase"][reader]) for n, o in enumerate(outputs)
            if o["det_sync"][reader]]


def results(scenario, tag):
    return [item["result"] for item in scenario.manager.log if item["tag"] == tag]


def run_pi_delay(taps, pi_delay):
    sc = Scenario("r1_pi_delay%d" % pi_delay, 2200, taps, seed=3 + pi_delay)
    standard_channels(sc, ppm=-300.0)
    sc.configure_all(at=24, pi_delay=pi_delay)
    result = simulate(sc)
    outs = result["outputs"]
    start = sc.traffic_start
    carries = sum(1 for n in range(start, sc.cycles - 1)
                  if outs[n + 1]["pi_coarse"][0] != outs[n]["pi_coarse"][0])
    print("%s: pi_coarse of reader 0 from %d to %d, %d changes" % (
        sc.name, outs[start]["pi_coarse"][0], outs[-1]["pi_coarse"][0], carries))
    assert carries >= 40
    return sc, result


def run_reset_stopped(taps):
    sc = Scenario("r2_reset_stopped", 1300, taps, seed=4)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    stop = sc.write(ACT_ENABLE, 0b01, at=500, tag="stop")
    reset_start = 600
    sc.core_reset.append((reset_start, reset_start + 20))
    sc.configure_all(at=reset_start + 22, startup=False)
    sc.read(ACT_ENABLE, at=reset_start + 22, tag="act")
    result = simulate(sc)
    outs = result["outputs"]
    assert outs[reset_start - 1]["det_valid"] == [1, 1, 0, 0]
    after = reset_start + 20 + 40
    assert outs[after]["det_valid"] == [1, 1, 1, 1], outs[after]["det_valid"]
    print("r2_reset_stopped: actuator 1 stopped at %s, core reset %d..%d, ACT_ENABLE after"
          " reset reads %s" % (stop["result"], reset_start, reset_start + 19,
                               hex(results(sc, "act")[0][2])))
    return sc, result


class ArbiterVariant:
    """Sync arbitration with one rule changed, run on the metric window of a
    model reader. A run that picks other samples under a variant can tell
    that rule apart."""

    def __init__(self, hold_after=SYNC_LEN - 3, tie_to_earlier=True, left=True, right=True):
        self.hold_after = hold_after
        self.tie_to_earlier = tie_to_earlier
        self.left = left
        self.right = right
        self.hold = 0

    def step(self, reader, refill=False):
        metric = ([reader.last_metric if self.left else 0] + reader.word_metric
                  + [reader.next_metric[0] if self.right else 0])
        found = None
        for k in range(3):
            later = metric[k + 2]
            beats_later = metric[k + 1] >= later if self.tie_to_earlier else metric[k + 1] > later
            if (reader.word_hit[k] and metric[k + 1] > metric[k] and beats_later
                    and k >= self.hold):
                found = k
                break
        if refill:
            self.hold = 0
        elif found is None:
            self.hold = max(self.hold - 3, 0)
        else:
            self.hold = self.hold_after + found
        return found


ARBITER_VARIANTS = {
    "hold-off 3 samples short": dict(hold_after=SYNC_LEN - 6),
    "hold-off 1 sample short": dict(hold_after=SYNC_LEN - 4),
    "no hold-off": dict(hold_after=0),
    "tie to the later sample": dict(tie_to_earlier=False),
    "no neighbour from the last word": dict(left=False),
    "no neighbour from the next word": dict(right=False),
}


def run_sync_phases(taps):
    sc = Scenario("r4_sync_phases", 1800, taps, seed=5)
    standard_channels(sc, words=1516)
    sc.configure_all(at=24, lms=False)
    marks = {}
    for r in range(4):
        base = 3 * 600 + 40 * r
        marks[r] = [base, base + 3 * 100 + 1, base + 3 * 200 + 2]
        add_marks(sc, r, marks[r])

    # Dense hits after a core reset. The loops are off and the equalizer is at
    # its reset value (tap 0 at 1.0), so each metric is 4 times a sum of ADC
    # samples and small sample sets give many equal neighbours.
    reset_start = 1000
    sc.core_reset.append((reset_start, reset_start + 20))
    stress_word = reset_start + 30
    sample_sets = [(-3, 0, 3), (-2, -1, 0, 1, 2), (-5, 0, 5), (-4, -2, 0, 2, 4)]
    thresholds = [16, 24, 0, 32]
    for r in range(4):
        small = RandomSamples(50 + r, choices=sample_sets[r])
        sc.channels[r] = SwitchedChannel([(0, sc.channels[r]), (stress_word, small)])
        sc.write(reader_base(r) + SYNC_THRESHOLD, thresholds[r], at=reset_start + 22)
    for r in range(4):
        sc.write(reader_base(r) + SYNC_PATTERN, ~PATTERN & 0xFFFF, at=1450)
    sc.write(reader_base(1) + SYNC_THRESHOLD, 0, at=1600)

    variants = {r: {name: ArbiterVariant(**kw) for name, kw in ARBITER_VARIANTS.items()}
                for r in range(4)}
    differences = {r: dict.fromkeys(ARBITER_VARIANTS, 0) for r in range(4)}

    def compare(scenario, model, cycle, out):
        if cycle < reset_start + 3 or model.reset_q2:
            return
        for r in range(4):
            reader = model.readers[r]
            found, index, _ = reader.sync_decision()
            visible = model.run_top[r // 2] and model.refill[r // 2] == 0
            for name, variant in variants[r].items():
                other = variant.step(reader, model.refill[r // 2] != 0)
                if visible and (other if other is not None else -1) != (index if found else -1):
                    differences[r][name] += 1

    sc.hooks.append(compare)
    result = simulate(sc)
    outputs = result["outputs"]
    for r in range(4):
        strobes = sync_strobes(outputs[:reset_start], r)
        phases = sorted(p for _, p in strobes)
        print("r4_sync_phases: reader %d strobes (line, phase) %s" % (r, strobes))
        assert phases == [0, 1, 2], strobes
    for r in range(4):
        dense = sync_strobes(outputs[reset_start:], r)
        print("r4_sync_phases: reader %d, %d strobes after the reset; decisions that differ"
              " under %s" % (r, len(dense), differences[r]))
        for name, count in differences[r].items():
            assert count >= 3, (r, name, count)
    return sc, result


def run_restart(taps):
    sc = Scenario("r5_restart", 2100, taps, seed=6)
    standard_channels(sc, ppm=-200.0, words=1616)
    for r in range(4):
        later = ReadChannel(sc.seed * 10 + 4 + r, sc.cycles + 16, pw50=1.0, amplitude=16.0,
                            ppm=-200.0)
        sc.channels[r] = SwitchedChannel([(0, sc.channels[r]), (1600, later)])
    sc.configure_all(at=24)
    state = {}

    def mid_batch(model, cycle):
        tile = model.tiles[0][0]
        count = tile.batch_count
        if tile.batch_active and 8 <= count <= 20 and "stop" not in state:
            state["stop"] = (cycle, count)
            return True
        return False

    sc.write(ACT_ENABLE, 0b10, at=600, when=mid_batch, tag="stop0")
    sc.write(ACT_ENABLE, 0b11, at=720, tag="start0")
    sc.write(ACT_ENABLE, 0b01, at=1000, tag="stop1")
    sc.write(ACT_ENABLE, 0b11, at=1000, tag="start1")

    # Stops that freeze an LMS result in a reader's input stage, each followed
    # at once by the restart, a tile-setting write and a read of the frozen
    # tap's coefficient. The result must be dropped at the restart and must
    # not hold the cfg port.
    def in_burst(reader_index):
        def condition(model, cycle):
            tile = model.tiles[reader_index][0]
            actuator = reader_index // 2
            return (tile.send_seq == 1 and tile.lms_armed and model.run_top[actuator]
                    and model.refill[actuator] == 0)
        return condition

    frozen = {}
    frozen_coef = {}
    frozen_reads = {}
    for at, r in ((1600, 0), (1700, 1), (1800, 2), (1900, 3)):
        stopped = 0b11 & ~(1 << (r // 2))
        sc.write(ACT_ENABLE, stopped, at=at, when=in_burst(r), tag="burst_stop")
        sc.write(ACT_ENABLE, 0b11, at=at, tag="burst_start")
        sc.write(reader_base(r) + SLICER, THRESHOLD | LEVEL << 8, at=at, tag="burst_setting")
        frozen_reads[r] = sc.read(coef_addr(r, 0), at=at, tag="burst_coef")
        frozen[r] = set()

    def watch_frozen(scenario, model, cycle):
        for r in frozen:
            reader = model.readers[r]
            if 1600 + 100 * r <= cycle < 1700 + 100 * r and not model.run_top[r // 2]:
                frozen[r].add((reader.in_valid, reader.in_tap))
                frozen_coef[r] = reader.master[reader.in_tap] & 0x3FF
                frozen_reads[r]["addr"] = coef_addr(r, reader.in_tap)

    sc.post_hooks.append(watch_frozen)
    result = simulate(sc)
    outs = result["outputs"]
    gaps = [n for n in range(sc.traffic_start + 100, 1600) if not outs[n]["det_valid"][0]]
    print("r5_restart: stop of actuator 0 issued in line %d with %d samples in the batch;"
          " reader 0 invalid in lines %d..%d; actuator 1 stop %s start %s" % (
              state["stop"][0], state["stop"][1], gaps[0], gaps[-1],
              results(sc, "stop1")[0][4], results(sc, "start1")[0][4]))
    coefs = [item[2] for item in results(sc, "burst_coef")]
    print("r5_restart: stops in an LMS burst %s, input stage (valid, tap) while stopped %s,"
          " setting writes after the restart %s, that tap's coefficient %s, read %s" % (
              results(sc, "burst_stop"), frozen, results(sc, "burst_setting"),
              [frozen_coef[r] for r in range(4)], coefs))
    assert all(len(values) == 1 and next(iter(values))[0] == 1 for values in frozen.values())
    assert coefs == [frozen_coef[r] for r in range(4)]
    return sc, result


def lms_gradient(model, reader_index, tap):
    """Scaled gradient that reader's update stage will take for a tap of the
    batch whose sums the tiles now hold."""
    total = sum(sat(tile.hold[tap] >> 8, 16) for tile in model.tiles[reader_index])
    return total >> model.regfile.fields[reader_index]["step_shift"]


def random_coefficient(rng):
    """Mostly moderate values, with a full-range one about every third time,
    so that every Booth digit of every tap is used."""
    if rng.random() < 0.35:
        return rng.randint(-512, 511)
    return rng.randint(-96, 96)


def run_coef_writes(taps):
    sc = Scenario("r6_coef_writes", 3500, taps, seed=7)
    standard_channels(sc, ppm=-200.0, words=1416)
    sc.configure_all(at=24)
    sc.write(ACT_ENABLE, 0b01, at=500, tag="stop")
    sc.write(coef_addr(2, 5), 0x3F0, at=500, tag="stopped_write")
    sc.read(coef_addr(2, 5), at=500, tag="stopped_read")
    sc.write(ACT_ENABLE, 0b11, at=500, tag="start")
    sc.read(coef_addr(2, 5), at=560, tag="after_start")
    state = {"hits": []}

    # The write waits while the cfg port carries the burst's updates, so only
    # the first taps of a burst can meet it. It is aimed at one whose gradient
    # is not 0, so that the update would show if the result were not dropped.
    def tap_arrives(reader_index, candidates, name, item):
        def condition(model, cycle):
            tile = model.tiles[reader_index][0]
            actuator = reader_index // 2
            if not (tile.lms_armed and model.refill[actuator] == 0 and model.run_top[actuator]):
                return False
            for tap, offset in candidates:
                if tile.send_seq == offset and lms_gradient(model, reader_index, tap):
                    item["addr"] = coef_addr(reader_index, tap)
                    state[name] = (cycle, tap, lms_gradient(model, reader_index, tap))
                    return True
            return False
        return condition

    # a tap reaches the input stage, or the delta stage, on the write's edge
    drop_in = sc.write(coef_addr(0, 0), 0x3FB, at=800, tag="drop_in")
    drop_in["when"] = tap_arrives(0, [(0, 0), (1, 1)], "in_stage", drop_in)
    drop_in_read = sc.read(coef_addr(0, 0), at=800, tag="drop_in_read")
    drop_delta = sc.write(coef_addr(2, 0), 0x3FC, at=900, tag="drop_delta")
    drop_delta["when"] = tap_arrives(2, [(0, 1)], "delta_stage", drop_delta)
    drop_delta_read = sc.read(coef_addr(2, 0), at=900, tag="drop_delta_read")

    def aim_reads(scenario, model, cycle, out):
        drop_in_read["addr"] = drop_in["addr"]
        drop_delta_read["addr"] = drop_delta["addr"]

    def watch(scenario, model, cycle):
        plan = model.write_done
        if (plan is not None and plan["kind"] == "coef" and 700 < cycle < 1000
                and plan["index"] in (state.get("in_stage", (0, -1))[1],
                                      state.get("delta_stage", (0, -1))[1])):
            reader = model.readers[plan["reader"]]
            state["hits"].append((cycle + 1, plan["reader"], plan["index"], reader.in_valid,
                                  reader.in_tap, reader.d_valid, reader.d_tap))

    # A write to another tile setting, performed where an LMS result arrives
    # for the tap that shares its low address bits, must not drop it.
    settings = {0: (SLICER, THRESHOLD | LEVEL << 8), 1: (SYNC_PATTERN, PATTERN)}

    def setting_meets(reader_index, item, read):
        def condition(model, cycle):
            tile = model.tiles[reader_index][0]
            reader = model.readers[reader_index]
            actuator = reader_index // 2
            if not (tile.lms_armed and model.refill[actuator] == 0 and model.run_top[actuator]):
                return False
            comp_shift = model.regfile.fields[reader_index]["comp_shift"]
            for tap, offset in ((0, 0), (1, 1)):
                delta = lms_gradient(model, reader_index, tap) - (reader.dprev[tap] >> comp_shift)
                if tile.send_seq == offset and delta:
                    item["addr"] = reader_base(reader_index) + settings[tap][0]
                    item["data"] = settings[tap][1]
                    read["addr"] = coef_addr(reader_index, tap)
                    state.setdefault("settings", []).append((reader_index, tap))
                    return True
            return False
        return condition

    for r in range(4):
        item = sc.write(0, 0, at=930, tag="setting_meets")
        read = sc.read(0, at=930, tag="setting_meets_read")
        item["when"] = setting_meets(r, item, read)

    def watch_settings(scenario, model, cycle):
        plan = model.write_done
        if (plan is not None and plan["kind"] == "reader" and 930 < cycle < 1300
                and plan["index"] in (SLICER >> 2, SYNC_PATTERN >> 2)):
            reader = model.readers[plan["reader"]]
            state.setdefault("setting_hits", []).append(
                (cycle + 1, plan["reader"], reader.in_valid, reader.in_tap))

    sc.hooks.append(aim_reads)
    sc.post_hooks.append(watch)
    sc.post_hooks.append(watch_settings)

    # Datapath stress. Every reader takes random full-scale ADC words with its
    # loops and LMS off, and the coefficients are rewritten at random one at a
    # time. FREQ sweeps the fractional phase at four rates, up and down, which
    # together reach all 64 values. Readers 0 and 1 run the gain loop into its
    # upper and lower clamp.
    stress = 1300
    stress_word = stress + 60
    ramps = [0x000B5D, (-0x000D3B) & 0xFFFFFF, 0x0001F3, 0x002E71]
    levels = [127, 0, 64, 64]
    for r in range(4):
        base = reader_base(r)
        sc.write(base + LMS, lms_value(en=0), at=stress)
        sc.write(base + TLOOP, tloop_value(en=0), at=stress)
        sc.write(base + FREQ, ramps[r], at=stress)
        sc.write(base + SLICER, 0 | levels[r] << 8, at=stress)
        sc.write(base + GLOOP, (1 if r < 2 else 0) | 7 << 4, at=stress)
        sc.channels[r] = SwitchedChannel([(0, sc.channels[r]),
                                          (stress_word, RandomSamples(70 + r))])
    rng = random.Random(sc.seed)
    for step in range(4 * taps * 4):
        reader_index = step % 4
        tap = (step // 4) % taps
        sc.write(coef_addr(reader_index, tap), random_coefficient(rng) & 0x3FF, at=stress_word)
    for r in range(4):
        sc.read(coef_addr(r, taps - 1), at=stress_word, tag="last_coef")
        sc.read(reader_base(r) + GAIN, at=stress_word, tag="gain")

    result = simulate(sc)
    print("r6_coef_writes: stopped write/read %s %s, after restart %s" % (
        results(sc, "stopped_write"), results(sc, "stopped_read"), results(sc, "after_start")))
    assert results(sc, "stopped_read")[0][2] == 0x3F0
    assert results(sc, "after_start")[0][2] == 0x3F0
    print("r6_coef_writes: COEF writes at an LMS result (issue line, tap, scaled gradient) %s %s;"
          " (edge, reader, tap, in_valid, in_tap, d_valid, d_tap after it) %s; read back %s %s" % (
              state["in_stage"], state["delta_stage"], state["hits"],
              results(sc, "drop_in_read"), results(sc, "drop_delta_read")))
    hits = state["hits"]
    assert [hit[1] for hit in hits] == [0, 2], hits
    assert hits[0][3:5] == (0, state["in_stage"][1]), hits
    assert hits[1][5:7] == (0, state["delta_stage"][1]), hits
    assert results(sc, "drop_in_read")[0][2] == 0x3FB
    assert results(sc, "drop_delta_read")[0][2] == 0x3FC
    print("r6_coef_writes: settings written as an LMS result arrives (reader, tap) %s;"
          " (edge, reader, in_valid, in_tap after it) %s" % (
              state["settings"], state["setting_hits"]))
    assert [(hit[1], hit[2], hit[3]) for hit in state["setting_hits"]] == [
        (r, 1, tap) for r, tap in state["settings"]]
    outs = result["outputs"]
    codes = [(min(o["vga_code"][r] for o in outs[stress:]),
              max(o["vga_code"][r] for o in outs[stress:])) for r in range(2)]
    print("r6_coef_writes: stress from line %d, vga_code range of readers 0 and 1 %s, GAIN"
          " reads %s" % (stress, codes, [hex(item[2]) for item in results(sc, "gain")]))
    assert codes[0][1] == 255 and codes[1][0] == 0
    assert len(results(sc, "gain")) == 4
    return sc, result


def run_batches(taps):
    sc = Scenario("r7_batches", 2600, taps, seed=8)
    standard_channels(sc, ppm=-200.0)

    # Readers 0 and 1 take a constant full-scale level with their loops off,
    # target level 0 and both LMS shifts at 0. The coefficients then swing
    # between the two limits with each batch, the update history adds up
    # until delta saturates, and with 1024-sample batches the tile sums
    # saturate on the port.
    # Every reader's copy of the batch code is read back after a code below 5
    # and after one above it, the last code written being the one kept.
    for r in (2, 3):
        sc.configure_reader(r, at=24)
    for r, codes in ((0, (2, 7, 5)), (1, (6, 3))):
        sc.channels[r] = LevelSamples(31)
        base = reader_base(r)
        sc.config_items.append(sc.write(base + SLICER, THRESHOLD, at=24))
        for code in codes:
            sc.config_items.append(
                sc.write(base + LMS, lms_value(step=0, comp=0, batch_code=code), at=24))
            sc.read(base + LMS, at=24, tag="code")
    sc.config_items += [sc.write(ACT_ENABLE, 0b10, at=24), sc.write(ACT_ENABLE, 0b11, at=24)]
    for r in (2, 3):
        sc.read(reader_base(r) + LMS, at=24, tag="code")

    # Batch codes written to a stopped actuator, each read back
    sc.write(ACT_ENABLE, 0b01, at=300, tag="stop")
    for r, code in ((2, 6), (2, 5), (3, 4), (3, 7)):
        sc.write(reader_base(r) + LMS, lms_value(batch_code=code), at=300)
        sc.read(reader_base(r) + LMS, at=300, tag="code")
    sc.write(ACT_ENABLE, 0b11, at=300, tag="start")

    # A code written while batches run waits for the next restart
    sc.write(reader_base(3) + LMS, lms_value(batch_code=0), at=900, tag="running_write")
    sc.write(ACT_ENABLE, 0b01, at=1500, tag="stop")
    sc.write(ACT_ENABLE, 0b11, at=1500, tag="start")
    lengths = {}
    limits = {"delta": set(), "coef": set(), "port": set()}

    def record_limits(scenario, model, cycle, out):
        for r in (0, 1):
            reader = model.readers[r]
            fields = model.regfile.fields[r]
            if reader.in_valid:
                raw = ((reader.in_sum >> fields["step_shift"])
                       - (reader.dprev[reader.in_tap] >> fields["comp_shift"]))
                if raw != sat(raw, 19):
                    limits["delta"].add((r, 1 if raw > 0 else -1))
            if reader.lms_write(model.run_top[0], model.refill[0] != 0):
                raw = reader.master[reader.d_tap] - reader.delta
                if raw != sat(raw, 10):
                    limits["coef"].add((r, 1 if raw > 0 else -1))
            for tile in model.tiles[r]:
                if tile.lms_valid and tile.lms_data in (32767, -32768):
                    limits["port"].add((r, tile.lms_data))

    def record_lengths(scenario, model, cycle):
        lengths[cycle] = [model.tiles[r][0].batch_len for r in range(4)]

    sc.hooks.append(record_limits)
    sc.post_hooks.append(record_lengths)
    sc.trace(0, 2, "tile_lms_saturation")
    result = simulate(sc)
    model = result["model"]
    codes = [(item["addr"], item["result"][2] >> 12 & 7) for item in sc.manager.log
             if item["tag"] == "code"]
    written = results(sc, "running_write")[0]
    print("r7_batches: batch codes read back %s; code 0 written to running reader 3 in line"
          " %d; batch lengths %s before it, %s at line 1400, %s at the end" % (
              [(hex(addr), code) for addr, code in codes], written[4], lengths[800],
              lengths[1400], lengths[sc.cycles - 1]))
    assert [code for _, code in codes] == [2, 5, 5, 5, 3, 0, 0, 5, 5, 4, 5]
    assert lengths[800] == lengths[1400] == [1024, 256, 1024, 1024]
    assert lengths[sc.cycles - 1] == [1024, 256, 1024, 32]

    print("r7_batches: limits reached (reader, side) %s" % (
        {name: sorted(found) for name, found in limits.items()},))
    assert limits["delta"] >= {(1, 1), (1, -1)}
    assert limits["coef"] >= {(0, 1), (0, -1), (1, 1), (1, -1)}
    assert limits["port"] >= {(0, 32767), (0, -32768)}
    return sc, result


def run_core_reset(taps):
    sc = Scenario("core_reset", 1300, taps, seed=9)
    standard_channels(sc, ppm=-200.0, words=1116)
    sc.configure_all(at=24)
    reset_start = 600
    sc.write(SCRATCH, 0x12345678, at=500, tag="scratch")
    sc.read(reader_base(1) + PHASE, at=reset_start - 10, tag="before")
    sc.write(SCRATCH, 0xCAFE0001, at=reset_start, tag="aborted_write")
    sc.read(SCRATCH, at=reset_start, together=True, tag="aborted_read")
    sc.core_reset.append((reset_start, reset_start + 20))
    first = reset_start + 22
    sc.read(SCRATCH, at=first, tag="first_after")

    # After the reset the readers keep their reset settings (loops off, tap 0
    # at 1.0), so every output is an interpolated sample. Two FREQ pulses each
    # leave a fixed fractional phase, and the ADC words then put every
    # interpolation of one tile phase exactly on a rounding step, taking the
    # three phases in turn for 90 lines each. The first fraction is near the
    # top of the range, where the cube term is large enough for its lowest
    # digits to move a step.
    phases = {}

    def follow_phase(scenario, model, cycle, out):
        for r in range(4):
            phases[r] = model.readers[r].phase_mu(model.regfile.fields[r]["pi_delay"])

    sc.hooks.append(follow_phase)
    pulses = [(first, [3744, 3872, 4000, 3616]), (first + 300, [2944, 3072, 1920, 2816])]
    for r in range(4):
        sources = [(0, sc.channels[r])]
        for part in range(6):
            boundary = BoundaryChannel(90 + 10 * r + part, (r + part) % 3,
                                       lambda r=r: phases.get(r, 0))
            sources.append((first + 40 + 300 * (part // 3) + 90 * (part % 3), boundary))
        sc.channels[r] = SwitchedChannel(sources)
    for at, steps in pulses:
        for r in range(4):
            sc.write(reader_base(r) + FREQ, steps[r], at=at)
        for r in range(4):
            sc.write(reader_base(r) + FREQ, 0, at=at)
    on_step = [[] for _ in range(4)]

    def count_steps(scenario, model, cycle):
        if cycle < first + 40:
            return
        for r in range(4):
            for p in range(3):
                a0, a1, a2, a3 = model.tiles[r][p].farrow2
                if ((a0 << 14) + a1 + a2 + a3 + (1 << 11)) % 4096 in (0, 4095):
                    on_step[r].append((p, phases[r]))

    sc.post_hooks.append(count_steps)
    sc.trace(2, 2, "tile_farrow")
    sc.trace(3, 0, "tile_farrow_p0")
    sc.trace(3, 1, "tile_farrow_p1")
    result = simulate(sc)
    first_read = results(sc, "first_after")[0]
    print("core_reset: read before %s; write and read at the reset %s %s; first read after"
          " %s" % (results(sc, "before"), results(sc, "aborted_write"),
                   results(sc, "aborted_read"), first_read))
    for r in range(4):
        counts = {key: on_step[r].count(key) for key in sorted(set(on_step[r]))}
        print("core_reset: reader %d, interpolations on a rounding step by (tile phase,"
              " fractional phase) %s" % (r, counts))
        assert all(sum(count for (p, _), count in counts.items() if p == phase) >= 100
                   for phase in range(3)), counts
        assert len({mu for (_, mu), count in counts.items() if count >= 50}) == 2, counts
    assert results(sc, "aborted_write")[0][1] == 2
    assert results(sc, "aborted_read")[0][1] == 2
    assert first_read[4] == first + 2, first_read
    assert first_read[2] == 0
    return sc, result


def run_axi_reset(taps):
    sc = Scenario("axi_reset", 1760, taps, seed=10)
    standard_channels(sc, ppm=-200.0, words=1316)

    # The one-cycle resets from line 1300 get channels of their own, so the
    # lines before it and the timing of the first three resets stay as they were.
    for r in range(4):
        later = ReadChannel(sc.seed * 10 + 4 + r, sc.cycles + 16, pw50=1.0, amplitude=16.0,
                            ppm=-200.0)
        sc.channels[r] = SwitchedChannel([(0, sc.channels[r]), (1300, later)])
    sc.configure_all(at=24)
    slicer = reader_base(1) + SLICER
    later = 1 << 30
    state = {"performed": []}

    def burst(model, cycle):
        return model.readers[1].in_valid and model.readers[1].in_tap <= 1

    def lms_busy(model):
        return model.readers[1].lms_write(model.run_top[0], model.refill[0] != 0)

    # Three resets, each followed by a read in the first cycle after it:
    # a SLICER write waiting for a cfg port that is still busy one edge after
    # the slave sees the reset, a SCRATCH write held in the request register,
    # and a SLICER write whose cfg port frees on that edge.
    cases = [
        ("dropped", sc.write(slicer, 30 | LEVEL << 8, at=600, when=burst, tag="dropped"),
         sc.read(slicer, at=later, tag="after_dropped"),
         lambda model: model.axi.wr_busy and lms_busy(model)),
        ("in_register", sc.write(SCRATCH, 0x5CA7C4ED, at=800, tag="in_register"),
         sc.read(SCRATCH, at=later, tag="after_in_register"),
         lambda model: model.axi.wr_busy and model.axi.wr_req != model.request[0]),
        ("late", sc.write(slicer, 28 | LEVEL << 8, at=950, when=burst, tag="late"),
         sc.read(slicer, at=later, tag="after_late"),
         lambda model: (model.axi.wr_busy and model.readers[1].in_valid
                        and not model.tiles[1][0].lms_valid)),
    ]

    def start_reset(scenario, model, cycle, out):
        if cycle % 2 or ("reset" in state and cycle < state["reset"] + 20):
            return
        for name, write, read, condition in cases:
            if name in state or "result" in write or write.get("start") is None:
                continue
            if condition(model):
                state[name] = cycle
                state["reset"] = cycle
                scenario.axi_reset.append((cycle, cycle + 6))
                read["at"] = cycle + 8
            return

    # edge at which the slave first sees each reset, and the writes performed
    def watch(scenario, model, cycle):
        if model.axi.axi_rst_q and not state.get("slave_reset", 1):
            state.setdefault("sampled", []).append(cycle)
        state["slave_reset"] = model.axi.axi_rst_q
        plan = model.write_done
        if plan is not None and cycle > 590:
            state["performed"].append((cycle, plan["kind"], plan["reader"], plan["index"]))

    # One-cycle resets with both toggles at 1, so that a request register
    # still holding the old toggle after the acknowledge has cleared would
    # replay a request. Each is followed by an access in the first cycle
    # after it, and two have a transfer issued on the axi_clk edge before it.
    short = []

    def short_reset(name, line, before, after):
        sc.axi_reset.append((line, line + 2))
        short.append({"name": name, "line": line, "before": before, "after": after})

    # A replayed FREQ write shows, because the integrator has moved on from
    # the written value by the time a replay could land.
    freq = reader_base(0) + FREQ
    short_reset("odd_writes", 1380,
                [sc.write(SCRATCH, 0x1111, at=1320), sc.write(SCRATCH, 0x2222, at=1320),
                 sc.write(freq, 0x000200, at=1320)],
                [sc.write(SCRATCH, 0x4444, at=1384), sc.read(freq, at=1384, together=True)])
    short_reset("odd_reads", 1500,
                [sc.read(SCRATCH, at=1440) for _ in range(2)],
                [sc.read(SCRATCH, at=1504)])
    short_reset("write_last", 1600,
                [sc.write(SCRATCH, 0x5555, at=1540), sc.write(SCRATCH, 0x6666, at=1540),
                 sc.write(freq, 0xFFFE00, at=1598)],
                [sc.read(freq, at=1604)])
    short_reset("read_last", 1700,
                [sc.read(SCRATCH, at=1640), sc.read(SCRATCH, at=1698)],
                [sc.write(SCRATCH, 0x8888, at=1704),
                 sc.read(SCRATCH, at=1704, together=True)])
    activity = {"pending": [], "valid": [], "freq": {}}

    def short_watch(scenario, model, cycle, out):
        if cycle < 1300:
            return
        if not model.reset_q2:
            wr_req, rd_req, _, _, _, _, axi_rst = model.request
            if not axi_rst and wr_req != model.regfile.wr_ack:
                activity["pending"].append((cycle, "w"))
            if not axi_rst and rd_req != model.regfile.rd_ack:
                activity["pending"].append((cycle, "r"))
        activity["freq"][cycle] = model.readers[0].freq
        for channel in ("bvalid", "rvalid"):
            if out[channel]:
                activity["valid"].append((cycle, channel))
        for case in short:
            if cycle == case["line"]:
                case["toggles"] = (model.axi.wr_req, model.regfile.wr_ack,
                                   model.axi.rd_req, model.regfile.rd_ack)

    sc.hooks.append(start_reset)
    sc.hooks.append(short_watch)
    sc.post_hooks.append(watch)
    result = simulate(sc)
    sampled = state["sampled"]
    print("axi_reset: resets from lines %s, first seen by the slave at edges %s; writes"
          " performed from line 590 (edge, kind, reader, word) %s" % (
              [state[name] for name, _, _, _ in cases], sampled, state["performed"]))
    reads = {}
    for name, write, read, _ in cases:
        reads[name] = read["result"]
        print("axi_reset: %s write %s, first read after %s" % (name, write["result"],
                                                              read["result"]))
        assert write["result"][0] == "dropped", write["result"]
        assert read["result"][4] == state[name] + 10, read["result"]
    assert len(sampled) == 3 + len(short) and all(
        edge == state[name] + 1 for edge, (name, _, _, _) in zip(sampled, cases))

    # The register file sees the reset one edge after the slave does. A write
    # held in the request register lands on the edge that resets the slave, a
    # waiting write whose cfg port frees on the next edge still lands, and one
    # still blocked then is lost.
    slicer_word = SLICER >> 2
    performed = {(edge, kind, reader, index) for edge, kind, reader, index in state["performed"]}
    assert not any(kind == "reader" and index == slicer_word and
                   state["dropped"] <= edge < state["dropped"] + 20
                   for edge, kind, _, index in performed), state["performed"]
    assert reads["dropped"][2] == THRESHOLD | LEVEL << 8
    assert (sampled[1], "global", 0, SCRATCH >> 2) in performed, state["performed"]
    assert reads["in_register"][2] == 0x5CA7C4ED
    assert (sampled[2] + 1, "reader", 1, slicer_word) in performed, state["performed"]
    assert reads["late"][2] == 28 | LEVEL << 8

    # The one-cycle resets. Edge n ends line n - 1, so a reset on lines R and
    # R + 1 is first sampled at edge R + 2 and a transfer issued on the edge
    # before it is performed at R + 2. The access that follows is accepted at
    # R + 6 and performed at R + 8, and a read behind a write at R + 12.
    # Nothing else may be performed and no other response may rise.
    toggles = {"odd_writes": (1, 1, 1, 1), "odd_reads": (1, 1, 1, 1),
               "write_last": (1, 0, 1, 1), "read_last": (0, 0, 1, 0)}
    performed_lines = {"odd_writes": [(7, "w"), (11, "r")], "odd_reads": [(7, "r")],
                       "write_last": [(1, "w"), (7, "r")],
                       "read_last": [(1, "r"), (7, "w"), (11, "r")]}
    valid_lines = {"odd_writes": [(10, "bvalid"), (11, "bvalid"), (14, "rvalid"),
                                  (15, "rvalid")],
                   "odd_reads": [(10, "rvalid"), (11, "rvalid")],
                   "write_last": [(10, "rvalid"), (11, "rvalid")],
                   "read_last": [(10, "bvalid"), (11, "bvalid"), (14, "rvalid"),
                                 (15, "rvalid")]}
    read_values = {"odd_reads": 0x4444, "read_last": 0x8888}
    for index, case in enumerate(short):
        name, line = case["name"], case["line"]
        pending = [(cycle - line, kind) for cycle, kind in activity["pending"]
                   if line <= cycle < line + 20]
        valid = [(cycle - line, channel) for cycle, channel in activity["valid"]
                 if line <= cycle < line + 20]
        print("axi_reset: %s, reset on lines %d and %d with toggles (wr_req, wr_ack, rd_req,"
              " rd_ack) %s; requests taken on the edge after line R + %s, responses on"
              " lines R + %s; before %s; after %s" % (
                  name, line, line + 1, case["toggles"], pending, valid,
                  [item["result"] for item in case["before"]],
                  [item["result"] for item in case["after"]]))
        assert sampled[3 + index] == line + 1, (name, sampled)
        assert case["toggles"] == toggles[name], (name, case["toggles"])
        assert pending == performed_lines[name], (name, pending)
        assert valid == valid_lines[name], (name, valid)
        last = case["before"][-1]["result"]
        if name in ("write_last", "read_last"):
            assert last == ("dropped", line), (name, last)
            assert case["before"][-1]["start"] == line - 2, name
            assert case["before"][-1].get("aw_cycle", line) == line, name
        else:
            assert last[0] in "br" and last[-1] < line - 4, (name, last)
        assert all(item["result"][0] in "br" and item["result"][1] == 0
                   for item in case["before"][:-1] + case["after"]), name
        for item in case["after"]:
            if item["at"] == line + 4:
                assert item["start"] == line + 4 and item["result"][-2] == line + 6, (
                    name, item["result"])
        if name in read_values:
            assert case["after"][-1]["result"][2] == read_values[name], (name, case["after"])
    assert all(item["result"][2] == 0x4444 for item in short[1]["before"])
    assert all(item["result"][2] == 0x6666 for item in short[3]["before"][:-1])

    # FREQ differs from the written value on every edge where a replay could
    # land, and the write issued before the reset stays performed
    freq_lines = activity["freq"]
    for line, value in ((1380, 0x000200), (1600, 0xFFFE00)):
        assert all(freq_lines[line + k] != value for k in (3, 4, 5)), freq_lines
    assert freq_lines[1600 + 2] == 0xFFFE00, freq_lines[1600 + 2]

    # each of the eight writes from line 1300 is performed exactly once
    written = [edge for edge, _, _, _ in state["performed"] if edge >= 1300]
    taken = [cycle for cycle, kind in activity["pending"] if kind == "w"]
    assert written == taken and len(taken) == 8, (written, taken)

    # every response after line 1300 is one that the manager asked for
    for channel, kind in (("bvalid", "b"), ("rvalid", "r")):
        lines = {cycle for cycle, name in activity["valid"] if name == channel}
        rises = len([cycle for cycle in lines if cycle - 1 not in lines])
        answered = [item for case in short for item in case["before"] + case["after"]
                    if item["result"][0] == kind]
        assert rises == len(answered), (channel, rises, len(answered))
    return sc, result


def run_port_collisions(taps):
    sc = Scenario("port_collisions", 2300, taps, seed=11)
    standard_channels(sc, ppm=-200.0, words=1316)
    for r in range(4):
        later = ReadChannel(sc.seed * 10 + 4 + r, sc.cycles + 16, pw50=1.0, amplitude=16.0,
                            ppm=-200.0)
        sc.channels[r] = SwitchedChannel([(0, sc.channels[r]), (1300, later)])
    sc.configure_all(at=24)
    state = {"freq": []}

    def burst(model, cycle):
        return model.readers[2].in_valid and model.readers[2].in_tap <= 1

    sc.write(reader_base(2) + SYNC_PATTERN, PATTERN, at=500, when=burst, tag="waiting")
    sc.write(SCRATCH, 0xA5A50F0F, at=600, tag="together_write")
    sc.read(SCRATCH, at=600, together=True, tag="together_read")
    sc.write(coef_addr(1, 3), 0x0C0, strobes=0x1, at=640, tag="coef_write")
    sc.read(coef_addr(1, 3), at=640, together=True, tag="coef_read")
    sc.write(reader_base(3) + FREQ, 0x000C00, at=800, tag="freq")
    sc.read(reader_base(3) + FREQ, at=800, tag="freq_read")

    def before(scenario, model, cycle, out):
        state["intg"] = model.readers[3].intg

    def after(scenario, model, cycle):
        plan = model.write_done
        if (plan is not None and plan["kind"] == "reader" and plan["reader"] == 3
                and plan["index"] == FREQ >> 2 and cycle < 1000):
            state["freq"].append((cycle + 1, state["intg"], model.readers[3].freq))

    # Unmapped words next to mapped ones, and writes to read-only registers
    unmapped = []
    for r in range(4):
        unmapped += [reader_base(r) + 0x24, coef_addr(r, taps)]
    unmapped += [0x010, 0x040, reader_base(0) + 0x40, reader_base(0) + 0xC0, 0x500, 0xFFC]
    for addr in unmapped:
        sc.read(addr, at=1300, tag="unmapped_read")
        sc.write(addr, 0xFFFFFFFF, at=1300, tag="unmapped_write")
    for addr in (0x000, STATUS, reader_base(2) + PHASE, reader_base(2) + GAIN):
        sc.write(addr, 0x5A5A5A5A, at=1300, tag="read_only")
    sc.read(0x000, at=1300, tag="id")
    sc.read(SCRATCH, at=1300, tag="scratch_unmapped")

    # AW and W in different axi cycles. A read that arrives with the first half
    # passes the write and returns the value from before it.
    sc.write(SCRATCH, 0x0BADF00D, at=1580, lag=2, tag="aw_first")
    sc.read(SCRATCH, at=1580, together=True, tag="aw_first_read")
    sc.write(SCRATCH, 0x600DCAFE, at=1580, lag=-2, tag="w_first")
    sc.read(SCRATCH, at=1580, together=True, tag="w_first_read")
    sc.write(coef_addr(3, 4), 0x011, at=1580, lag=1, tag="aw_first_coef")
    sc.read(coef_addr(3, 4), at=1580, tag="aw_first_coef_read")
    sc.write(reader_base(3) + SYNC_THRESHOLD, SYNC_THR, at=1580, lag=-1, tag="w_first_setting")

    # Writes of one byte lane, with the other lanes holding a wrong value.
    # Each entry gives the value that must read back.
    base = reader_base(3)
    lanes = [(SCRATCH, 0xFFEEDDCC, 0x5, 0x60EECACC), (SCRATCH, 0x11223344, 0xA, 0x11EE33CC)]
    for offset, value in ((TLOOP, tloop_value()), (LMS, lms_value()),
                          (SLICER, THRESHOLD | LEVEL << 8), (SYNC_PATTERN, PATTERN),
                          (SYNC_THRESHOLD, SYNC_THR)):
        lanes += [(base + offset, value & 0x00FF | 0xFF00, 0x1, value),
                  (base + offset, value & 0xFF00 | 0x00FE, 0x2, value)]
    lanes.append((base + GLOOP, 0x00F0, 0x2, 1 | KG_SHIFT << 4))
    for addr, value, strobes, _ in lanes:
        sc.write(addr, value, strobes=strobes, at=1640, tag="lane")
        sc.read(addr, at=1640, tag="lane_read")

    # FREQ one lane at a time on every reader. The lane takes the integrator's
    # value when the write is issued, so the loop keeps its frequency.
    def freq_lane(reader_index, lane, item):
        def condition(model, cycle):
            mask = 0xFF << (8 * lane)
            item["data"] = (model.readers[reader_index].freq & mask) | (0xA5A5A5 & ~mask)
            return True
        return condition

    for r in range(4):
        for lane in range(3):
            item = sc.write(reader_base(r) + FREQ, 0, strobes=1 << lane, at=1700, tag="freq_lane")
            item["when"] = freq_lane(r, lane, item)
            sc.read(reader_base(r) + FREQ, at=1700, tag="freq_lane_read")

    # A gain shift with its middle bit clear on every reader, then back
    for r in range(4):
        for shift in (5, KG_SHIFT):
            sc.write(reader_base(r) + GLOOP, 1 | shift << 4, at=1700)
            sc.read(reader_base(r) + GLOOP, at=1700, tag="gloop_read")

    # SCRATCH after all these writes to other addresses
    sc.read(SCRATCH, at=1700, tag="scratch_last")

    sc.hooks.append(before)
    sc.post_hooks.append(after)
    result = simulate(sc)
    waiting = results(sc, "waiting")[0]
    print("port_collisions: SYNC_PATTERN write during an LMS burst answered %s" % (waiting,))
    assert waiting[4] - waiting[2] > 8
    print("port_collisions: SCRATCH write and read together %s %s" % (
        results(sc, "together_write"), results(sc, "together_read")))
    assert results(sc, "together_read")[0][2] == 0xA5A50F0F
    print("port_collisions: COEF write and read together %s %s" % (
        results(sc, "coef_write"), results(sc, "coef_read")))
    print("port_collisions: FREQ write (edge, integrator term, value after) %s; read %s" % (
        state["freq"], results(sc, "freq_read")))
    assert state["freq"][-1][1] != 0 and state["freq"][-1][2] == 0xC00
    answers = [item["result"][:2] + ((item["result"][2],) if item["result"][0] == "r" else ())
               for item in sc.manager.log if item["tag"] in ("unmapped_read", "unmapped_write")]
    print("port_collisions: %d unmapped accesses answered %s; read-only writes %s; ID %s" % (
        len(answers), sorted(set(answers)), [item[1] for item in results(sc, "read_only")],
        hex(results(sc, "id")[0][2])))
    assert set(answers) == {("r", 2, 0), ("b", 2)}
    assert [item[1] for item in results(sc, "read_only")] == [0] * 4
    assert results(sc, "id")[0][2] == 0x52444301
    split = [(tag, results(sc, tag)[0]) for tag in ("aw_first", "aw_first_read", "w_first",
                                                   "w_first_read", "aw_first_coef",
                                                   "aw_first_coef_read", "w_first_setting")]
    print("port_collisions: AW and W apart %s" % (split,))
    assert results(sc, "aw_first_read")[0][2] == 0xA5A50F0F
    assert results(sc, "w_first_read")[0][2] == 0x0BADF00D
    assert results(sc, "aw_first_coef_read")[0][2] == 0x011
    lanes_read = [item[2] for item in results(sc, "lane_read")]
    print("port_collisions: byte-lane writes read back %s" % ([hex(v) for v in lanes_read],))
    assert lanes_read == [lane[3] for lane in lanes]
    print("port_collisions: FREQ lane writes %s, read back %s" % (
        [hex(item["data"]) for item in sc.manager.log if item["tag"] == "freq_lane"],
        [hex(item[2]) for item in results(sc, "freq_lane_read")]))
    assert len(results(sc, "freq_lane_read")) == 12
    assert all(item[1] == 0 for item in results(sc, "freq_lane"))
    gloop = [item[2] for item in results(sc, "gloop_read")]
    scratch = [results(sc, tag)[0][2] for tag in ("scratch_unmapped", "scratch_last")]
    print("port_collisions: GLOOP read back %s; SCRATCH after the unmapped writes and at the"
          " end %s" % ([hex(v) for v in gloop], [hex(v) for v in scratch]))
    assert gloop == [1 | 5 << 4, 1 | KG_SHIFT << 4] * 4
    assert scratch == [0xA5A50F0F, 0x11EE33CC]
    return sc, result


def run_refill_batch(taps):
    """A 32-sample batch left by a stop ends inside the refill that follows
    the restart. None of its taps may leave a tile or reach the update."""
    sc = Scenario("g13_refill_batch", 920, taps, seed=13)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)

    # Stop plans (actuator, line, samples left in the batch by the last
    # active edge). A batch holding 31 ends on the first active edge f + 3,
    # and the next one, counted from refill samples alone, on f + 35, the
    # edge at which the tiles take lms_restart. With 11 and 3 the batch ends
    # on f + 23 and f + 31, so its send is still running on f + 34 and f + 35,
    # the two edges whose words would reach the update after the refill.
    stops = [(0, 400, 31), (0, 560, 11), (1, 720, 3)]
    restarts = []
    coef_reads = []

    # The write is performed four edges after the line it is issued on, and
    # the last active edge comes two edges later
    def batch_holds(actuator, samples):
        def condition(model, cycle):
            tile = model.tiles[2 * actuator][0]
            return tile.batch_active and (tile.batch_count + 6) % 32 == samples
        return condition

    for actuator, line, samples in stops:
        sc.write(ACT_ENABLE, 0b11 & ~(1 << actuator), at=line,
                 when=batch_holds(actuator, samples), tag="stop")
        sc.write(ACT_ENABLE, 0b11, at=line, tag="restart")
        coef_reads.append([sc.read(0, at=1 << 30, tag="coef") for _ in range(4)])

    # Coefficient reads after each refill, of the taps that would be sent on
    # f + 34 and f + 35, where a taken tap changes the value read
    def late_taps(f, samples):
        end = f + 34 - samples
        taps_sent = [edge - end - 3 for edge in (f + 34, f + 35) if 0 <= edge - end - 3 < taps]
        return taps_sent or [0, 1]

    def aim_reads(scenario, model, cycle, out):
        for index, f in enumerate(restarts):
            actuator, _, samples = stops[index]
            for slot, item in enumerate(coef_reads[index]):
                if item["at"] == 1 << 30:
                    item["addr"] = coef_addr(2 * actuator + slot // 2,
                                             late_taps(f, samples)[slot % 2])
                    item["at"] = f + 40

    edges = {}

    def follow(scenario, model, cycle):
        edge = cycle + 1
        if model.regfile.act == 3 and edges.get(edge - 1, {}).get("act", 3) != 3:
            restarts.append(edge)
        edges[edge] = {
            "act": model.regfile.act,
            "refill": list(model.refill),
            "send": [[(t.batch_count, t.send_seq, t.lms_valid) for t in model.tiles[r]]
                     for r in range(4)],
            "taken": [reader.in_valid for reader in model.readers],
            "master": [list(reader.master) for reader in model.readers],
            "hold": [list(model.tiles[r][0].hold) for r in range(4)],
            "dprev": [list(reader.dprev) for reader in model.readers],
        }

    sc.hooks.append(aim_reads)
    sc.post_hooks.append(follow)
    result = simulate(sc)
    assert len(restarts) == len(stops), restarts

    report = []
    for (actuator, _, samples), f in zip(stops, restarts):
        assert edges[f + 33]["refill"][actuator] == 1 and edges[f + 34]["refill"][actuator] == 0
        for r in (2 * actuator, 2 * actuator + 1):
            ends = [edge for edge in range(f + 3, f + 37)
                    if edges[edge]["send"][r][0][1] == 0 and edges[edge - 1]["send"][r][0][1] != 0]
            assert ends == list(range(f + 34 - samples, f + 36, 32)), (r, f, ends)
            assert all(edges[f + 36]["send"][r][p][0] == 1 for p in range(3)), (r, f)

            # Nothing leaves a tile from the first active edge to the restart of
            # the count, and the update takes nothing and changes no coefficient
            # until batch 0 is sent
            sent = [(edge, p) for edge in range(f + 3, f + 37) for p in range(3)
                    if edges[edge]["send"][r][p][2]]
            taken = [edge for edge in range(f + 3, f + 60) if edges[edge]["taken"][r]]
            assert not sent and not taken, (r, f, sent, taken)
            assert edges[f]["master"][r] == edges[f + 60]["master"][r], (r, f)

            # A word taken on f + 34 or f + 35 from the phase 0 tile alone
            # would change one of the two coefficients read back
            fields = result["model"].regfile.fields[r]
            deltas = []
            if samples < 31:
                for tap in late_taps(f, samples):
                    word = sat(edges[ends[0]]["hold"][r][tap] >> 8, 16)
                    previous = edges[f + 34]["dprev"][r][tap]
                    deltas.append(sat((word >> fields["step_shift"])
                                      - (previous >> fields["comp_shift"]), 19))
                assert any(deltas), (r, f, deltas)
            report.append((r, f, [edge - f for edge in ends], deltas))
    print("g13_refill_batch: restarts on edges %s; (reader, edge f, batch ends after f,"
          " update of the taps on f + 34 and f + 35 from the phase 0 tile) %s" % (
              restarts, report))
    print("g13_refill_batch: COEF reads after the refill %s" % (
        [(hex(item["addr"]), item["result"][2]) for group in coef_reads for item in group],))
    assert all(item["result"][0] == "r" and item["result"][1] == 0
               for group in coef_reads for item in group)
    return sc, result


def run_axi_reset_mask(taps):
    """One-cycle AXI resets that meet a tile-setting write still waiting for
    its cfg port, with the request toggle at 1. The port is busy on the edge
    after the slave sees the reset and free on the two edges after that, so
    the write is dropped only if the register file sees the reset on exactly
    those two edges."""
    sc = Scenario("axi_reset_mask", 720, taps, seed=15)

    # An odd reset length moves the LMS bursts by one edge against the
    # axi_clk edges, which lets a burst end on the edge after the slave sees
    # the reset
    sc.core_reset = [(0, 21)]
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    state = {"performed": [], "busy": {}}
    cases = []
    for reader, word, value, line in ((1, SLICER, 26 | LEVEL << 8, 400),
                                      (2, SYNC_PATTERN, 0x1234, 560)):
        def burst(model, cycle, reader=reader):
            return model.readers[reader].in_valid and model.readers[reader].in_tap <= 1

        cases.append({
            "reader": reader, "word": word, "value": value,
            "write": sc.write(reader_base(reader) + word, value, at=line, when=burst, tag="waiting"),
            "read": sc.read(reader_base(reader) + word, at=1 << 30, tag="after"),
        })

    # The burst's last LMS write is on edge E + 19, with E the edge that ends
    # the tiles' batch, so the reset goes on lines E + 16 and E + 17
    def start_reset(scenario, model, cycle, out):
        for r in range(4):
            state["busy"][cycle + 1, r] = model.readers[r].lms_write(
                model.run_top[r // 2], model.refill[r // 2] != 0)
        if cycle % 2:
            return
        for case in cases:
            write = case["write"]
            if "line" in case or write.get("start") is None or "result" in write:
                continue
            send = model.tiles[case["reader"]][0].send_seq
            line = cycle - send + 16
            if send >= 0 and line % 2 == 0 and line >= cycle + 2:
                case["line"] = line
                scenario.axi_reset.append((line, line + 2))
                case["read"]["at"] = line + 4
            return

    def watch(scenario, model, cycle):
        for case in cases:
            if cycle == case.get("line"):
                case["toggles"] = (model.axi.wr_req, model.regfile.wr_ack)
        plan = model.write_done
        if plan is not None:
            state["performed"].append((cycle + 1, plan["reader"], plan["index"]))

    sc.hooks.append(start_reset)
    sc.post_hooks.append(watch)
    result = simulate(sc)
    for case in cases:
        line, reader = case["line"], case["reader"]
        busy = [state["busy"][line + k, reader] for k in (3, 4, 5)]
        landed = [edge - line for edge, r, index in state["performed"]
                  if line <= edge < line + 20 and r == reader and index == case["word"] >> 2]
        print("axi_reset_mask: reader %d, reset on lines %d and %d with toggles (wr_req,"
              " wr_ack) %s; cfg port busy on edges R + 3, 4 and 5 %s; waiting write %s,"
              " performed on R + %s; first read after %s" % (
                  reader, line, line + 1, case["toggles"], busy, case["write"]["result"],
                  landed, case["read"]["result"]))
        assert case["toggles"] == (1, 0), case["toggles"]
        assert busy == [True, False, False], busy
        assert case["write"]["result"] == ("dropped", line), case["write"]["result"]
        assert not landed, landed
        assert case["read"]["result"][3:5] == (line + 4, line + 6), case["read"]["result"]
        assert case["read"]["result"][2] != case["value"]
    return sc, result


# release 1.4 ordering of reads and writes

def after_rvalid(read):
    """Late-half condition of a master that holds one half of its write back
    until the given read has its data."""
    def condition(model, cycle):
        return "start" in read and model.axi.rvalid
    return condition


def run_half_write(taps):
    """Writes whose second half the master holds back until a read that
    arrived after the first half has its data."""
    sc = Scenario("e1_half_write", 400, taps, seed=16)
    standard_channels(sc, ppm=-200.0)
    cases = []
    for name, addr, old, new, lag, at in (
            ("aw_first", SCRATCH, 0x0F1E2D3C, 0x13579BDF, 1, 100),
            ("w_first", reader_base(1) + SYNC_THRESHOLD, 1500, 0x2A7, -1, 160),
            ("aw_first_coef", coef_addr(2, 4), 0x0E3, 0x31C, 1, 220)):
        sc.write(addr, old, at=at - 40, tag="setup")
        write = sc.write(addr, new, at=at, lag=lag, tag=name)
        read = sc.read(addr, at=at + 2, together=True, tag=name + "_read")
        write["late"] = after_rvalid(read)
        after = sc.read(addr, at=at + 2, tag=name + "_after")
        cases.append((name, old, new, lag, write, read, after))
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"

    # Edges as in the interface's example: first half at e, AR at e + 2,
    # RVALID at e + 6, second half at e + 8, BVALID at e + 12. The manager
    # sees a response one axi_clk cycle after it rises.
    for name, old, new, lag, write, read, after in cases:
        first = write["aw_cycle"] if lag > 0 else write["w_cycle"]
        second = write["w_cycle"] if lag > 0 else write["aw_cycle"]
        rvalid = read["result"][-1] - 2
        bvalid = write["result"][-1] - 2
        print("e1_half_write: %s, first half at %d, AR at %d, RVALID at %d, second half at"
              " %d, BVALID at %d; read %s, write %s, read after %s" % (
                  name, first, read["result"][4], rvalid, second, bvalid, read["result"],
                  write["result"], after["result"]))
        assert (read["result"][4] - first, rvalid - first, second - first,
                bvalid - first) == (2, 6, 8, 12), name
        assert read["result"][:3] == ("r", 0, old), read["result"]
        assert write["result"][:2] == ("b", 0), write["result"]
        assert after["result"][:3] == ("r", 0, new), after["result"]
    assert all(item["result"][:2] in (("b", 0), ("r", 0)) for item in sc.manager.log)
    return sc, result


def run_coef_read_write(taps):
    """A COEF k read in flight and a partial-strobe write to the same COEF k
    whose AW and W arrive on the next axi_clk edge."""
    sc = Scenario("e2_coef_read_write", 500, taps, seed=17)
    standard_channels(sc, ppm=-200.0)
    cases = []
    plans = ((0, 1, 0x2C5, 0xA5A5A512, 0x1, 0x212, 0),
             (1, 2, 0x1F0, 0x0000FE00, 0x2, 0x2F0, 0),
             (2, taps - 1, 0x0C3, 0x5A5A015A, 0x2, 0x1C3, 6),
             (3, 0, 0x3FF, 0x000000C0, 0x1, 0x3C0, 12))
    for index, (reader, tap, old, data, strobes, merged, delay) in enumerate(plans):
        at = 80 + 60 * index
        addr = coef_addr(reader, tap)
        sc.write(addr, old, at=at - 40, tag="setup")
        read = sc.read(addr, at=at, tag="read", rready_delay=delay)
        write = sc.write(addr, data, strobes=strobes, at=at + 2, together=True, tag="write")
        after = sc.read(addr, at=at + 2, tag="after")
        cases.append((reader, tap, old, merged, delay, read, write, after))

    busy = []
    state = {"rvalid": 0}

    def watch(scenario, model, cycle):
        if model.axi.wr_busy and model.axi.rd_busy:
            busy.append(cycle)

    tiles = {}
    rises = []

    def follow_tiles(scenario, model, cycle, out):
        for reader, tap, _, _, _, _, _, _ in cases:
            tiles[reader, tap] = [t.coef[tap] & 0x3FF for t in model.tiles[reader]]
        if out["rvalid"] and not state["rvalid"]:
            rises.append(cycle)
        state["rvalid"] = out["rvalid"]

    def rvalid_rise(read):
        return next(cycle for cycle in rises if cycle > read["result"][4])

    sc.post_hooks.append(watch)
    sc.hooks.append(follow_tiles)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"

    # The read is issued at e, the write waits and is issued at e + 4 with
    # RVALID, whatever RREADY does, so BVALID rises at e + 8.
    for reader, tap, old, merged, delay, read, write, after in cases:
        issued = read["result"][4]
        print("e2_coef_read_write: reader %d COEF %d, RREADY held low %d lines; AR at %d,"
              " AW and W at %d and %d, RVALID at %d, BVALID at %d; read %s, read after %s,"
              " tiles %s" % (reader, tap, delay, issued, write["aw_cycle"], write["w_cycle"],
                            rvalid_rise(read), write["result"][-1] - 2, hex(read["result"][2]),
                            hex(after["result"][2]), [hex(v) for v in tiles[reader, tap]]))
        assert write["aw_cycle"] == write["w_cycle"] == issued + 2
        assert rvalid_rise(read) == issued + 4
        assert write["result"][-1] - 2 == issued + 8, write["result"]
        assert read["result"][:3] == ("r", 0, old), read["result"]
        assert after["result"][:3] == ("r", 0, merged), after["result"]
        assert tiles[reader, tap] == [merged] * 3
        assert write["result"][:2] == ("b", 0)
    assert not busy, busy
    return sc, result


def reset_values(taps):
    """Register values after a core reset, from the register table."""
    values = {0x000: 0x52444301, ACT_ENABLE: 0x3, STATUS: 0, SCRATCH: 0}
    for r in range(4):
        base = reader_base(r)
        values.update({base + TLOOP: 8 << 4 | 2 << 8, base + GLOOP: 2 << 4,
                       base + LMS: 12 << 4 | 4 << 8, base + SLICER: 16 | 64 << 8,
                       base + SYNC_PATTERN: 0xE9B3, base + SYNC_THRESHOLD: 1500,
                       base + PHASE: 0, base + FREQ: 0, base + GAIN: 0x20000})
        for tap in range(taps):
            values[coef_addr(r, tap)] = 256 if tap == 0 else 0
    return values


def run_reset_half_write(taps):
    """A lone AW and a lone W held across a core reset, each completed
    afterwards by its other half and followed by a write elsewhere."""
    sc = Scenario("e3_reset_half_write", 1500, taps, seed=18)
    standard_channels(sc, ppm=-200.0)

    # Lone AW to COEF 3 at e, a read at e + 2 and the reset from line e + 2.
    # The master sends W once it has the read's response.
    aw_addr = coef_addr(0, 3)
    aw_write = sc.write(aw_addr, 0x1A5, at=200, lag=1, tag="aw_lone")
    aw_read = sc.read(aw_addr, at=202, together=True, tag="aw_read")
    aw_write["late"] = after_rvalid(aw_read)
    sc.core_reset.append((204, 224))
    sc.write(SCRATCH, 0x5EC0D001, at=226, tag="aw_next")
    sc.read(aw_addr, at=226, tag="aw_check")
    sc.read(SCRATCH, at=226, tag="aw_check")

    # Lone W to COEF 5 of reader 2, the reset, and AW well after it
    w_addr = coef_addr(2, 5)
    sc.write(w_addr, 0x2B3, at=400, lag=-1, late=lambda model, cycle: cycle >= 440,
             tag="w_lone")
    sc.core_reset.append((404, 424))
    slicer = reader_base(3) + SLICER
    sc.write(slicer, 0x14 | 0x3A << 8, at=440, tag="w_next")
    sc.read(w_addr, at=440, tag="w_check")
    sc.read(slicer, at=440, tag="w_check")

    # Every register read back. The second reset has undone the first pair
    # of writes.
    expected = reset_values(taps)
    expected.update({w_addr: 0x2B3, slicer: 0x14 | 0x3A << 8})
    for addr in expected:
        sc.read(addr, at=560, tag="all")

    state = {"bvalid": [], "rvalid": []}

    def watch(scenario, model, cycle, out):
        for channel in ("bvalid", "rvalid"):
            if out[channel] and not state.get(channel + "_q"):
                state[channel].append((cycle, out[channel[0] + "resp"]))
            state[channel + "_q"] = out[channel]

    sc.hooks.append(watch)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"
    writes_done = [item for item in sc.manager.log if item["kind"] == "w"]
    assert all(item["result"][:2] == ("b", 0) and "w_cycle" in item for item in writes_done), (
        [item["result"] for item in writes_done])
    lone = {tag: results(sc, tag) for tag in ("aw_read", "aw_lone", "aw_next", "aw_check",
                                              "w_lone", "w_next", "w_check")}
    print("e3_reset_half_write: lone AW at %d, W at %d: read across the reset %s, write %s,"
          " next write %s, read back %s" % (
              aw_write["aw_cycle"], aw_write["w_cycle"], lone["aw_read"], lone["aw_lone"],
              lone["aw_next"], [hex(item[2]) for item in lone["aw_check"]]))
    print("e3_reset_half_write: lone W: write %s, next write %s, read back %s" % (
        lone["w_lone"], lone["w_next"], [hex(item[2]) for item in lone["w_check"]]))
    print("e3_reset_half_write: BVALID rises (line, BRESP) %s; RVALID rises from 200 to 560"
          " %s" % ([item for item in state["bvalid"] if item[0] > 100],
                   [item for item in state["rvalid"] if 100 < item[0] < 560]))

    # The read across the first reset is cut, the held halves are not, and
    # no BVALID rises before both halves of a write are in.
    assert lone["aw_read"][0][:3] == ("r", 2, 0), lone["aw_read"]
    assert aw_write["w_cycle"] > 226
    assert [item[:2] for item in lone["aw_lone"] + lone["aw_next"] + lone["w_lone"]
            + lone["w_next"]] == [("b", 0)] * 4
    assert [item[2] for item in lone["aw_check"]] == [0x1A5, 0x5EC0D001]
    assert [item[2] for item in lone["w_check"]] == [0x2B3, 0x14 | 0x3A << 8]
    assert all(resp == 0 for _, resp in state["bvalid"])
    assert len(state["bvalid"]) == len(writes_done)
    assert all(item["result"][-1] - 2 > max(item["aw_cycle"], item["w_cycle"])
               for item in writes_done)
    readback = [(item["addr"], item["result"]) for item in sc.manager.log
                if item["tag"] == "all"]
    wrong = [(hex(addr), hex(res[2]), hex(expected[addr])) for addr, res in readback
             if res[:3] != ("r", 0, expected[addr])]
    print("e3_reset_half_write: %d registers read back, differing from the table %s" % (
        len(readback), wrong))
    assert len(readback) == len(expected) and not wrong
    return sc, result


def run_reset_first_access(taps):
    """Accesses in the first axi_clk cycle after a core and an AXI reset,
    with half a write held before it."""
    sc = Scenario("reset_first_access", 440, taps, seed=19)
    standard_channels(sc, ppm=-200.0)
    sc.write(SCRATCH, 0x11111111, at=60, tag="setup")

    # Lone AW held through a core reset, and a read in the first cycle after
    # it, which passes the write. W follows the read's data.
    core_first = 126
    write = sc.write(SCRATCH, 0x22222222, at=100, lag=1, tag="core_aw")
    read = sc.read(SCRATCH, at=core_first, together=True, tag="core_aw_read")
    write["late"] = after_rvalid(read)
    sc.core_reset.append((104, 124))
    sc.read(SCRATCH, at=core_first, tag="core_aw_after")

    # Lone W held through a core reset, then AW and AR together in the first
    # cycle after it. The write goes first.
    core_second = 226
    sc.write(SCRATCH, 0x33333333, at=200, lag=-1, late=lambda model, cycle: cycle >= core_second,
             tag="core_w")
    sc.read(SCRATCH, at=core_second, together=True, tag="core_w_read")
    sc.core_reset.append((204, 224))

    # Lone AW when the AXI reset comes, which drops it, then AW and AR in the
    # first cycle after that reset, with W after the read's data
    axi_first = 312
    sc.write(SCRATCH, 0x44444444, at=300, lag=1, late=lambda model, cycle: False,
             tag="axi_dropped")
    sc.axi_reset.append((304, 310))
    write = sc.write(SCRATCH, 0x55555555, at=axi_first, lag=1, tag="axi_aw")
    read = sc.read(SCRATCH, at=axi_first, together=True, tag="axi_aw_read")
    write["late"] = after_rvalid(read)
    sc.read(SCRATCH, at=axi_first, tag="axi_aw_after")

    ready = {}

    def watch(scenario, model, cycle, out):
        ready[cycle] = (out["awready"], out["wready"], out["arready"])

    sc.hooks.append(watch)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"
    tags = ("core_aw", "core_aw_read", "core_aw_after", "core_w", "core_w_read",
            "axi_dropped", "axi_aw", "axi_aw_read", "axi_aw_after")
    log = {item["tag"]: item for item in sc.manager.log}
    for tag in tags:
        item = log[tag]
        print("reset_first_access: %s %s, AW at %s, W at %s" % (
            tag, item["result"], item.get("aw_cycle"), item.get("w_cycle")))

    # READY is low in the cycle before the first one and the access that
    # waits for it is accepted on the edge that ends that first cycle
    for first in (core_first, core_second, axi_first):
        print("reset_first_access: READY (AW, W, AR) on lines %d to %d: %s" % (
            first - 2, first + 1, [ready[first + k] for k in range(-2, 2)]))
        assert ready[first - 1] == (0, 0, 0) and ready[first][2] == 1, first
    assert log["core_aw_read"]["result"][:5] == ("r", 0, 0, core_first, core_first + 2)
    assert log["core_aw"]["aw_cycle"] == 102 and log["core_aw"]["result"][:2] == ("b", 0)
    assert log["core_aw_after"]["result"][:3] == ("r", 0, 0x22222222)
    assert log["core_w"]["w_cycle"] == 202 and log["core_w"]["aw_cycle"] == core_second + 2
    assert log["core_w"]["result"][:2] == ("b", 0)
    assert log["core_w_read"]["result"][:5] == ("r", 0, 0x33333333, core_second,
                                                core_second + 2)
    assert log["axi_dropped"]["result"] == ("dropped", 304)
    assert log["axi_aw"]["aw_cycle"] == axi_first + 2
    assert log["axi_aw_read"]["result"][:5] == ("r", 0, 0x33333333, axi_first, axi_first + 2)
    assert log["axi_aw_after"]["result"][:3] == ("r", 0, 0x55555555)
    return sc, result


# loop gains written in traffic

AXI_PORTS = ("awready", "wready", "bvalid", "bresp", "arready", "rvalid", "rresp", "rdata")
CODE_PORTS = ("vga_code", "pi_coarse")
DETECTOR_PORTS = ("det_data", "det_valid", "det_sync", "det_sync_phase")


class GainSlipReader(Reader):
    """Reader whose loop terms take the gains of one TLOOP write an edge early,
    on the edge that performs it, or an edge late."""

    def __init__(self, taps, top, index, edge, early):
        super().__init__(taps)
        self.top = top
        self.index = index
        self.edge = edge
        self.early = early
        self.gains_before = None

    def step(self, reset, run, refill, refill_last, adc_pins, regs, *rest, **named):
        edge = self.top.cycle + 1
        gains = {name: regs[name] for name in ("kp_shift", "ki_shift")}
        if self.early and edge == self.edge:
            fields = self.top.regfile.fields[self.index]
            regs = dict(regs, kp_shift=fields["kp_shift"], ki_shift=fields["ki_shift"])
        elif not self.early and edge == self.edge + 1:
            regs = dict(regs, **self.gains_before)
        self.gains_before = gains
        super().step(reset, run, refill, refill_last, adc_pins, regs, *rest, **named)


def errors_ahead(model, reader, count):
    """Three-tile error sums that a reader's loop terms take on the next count
    edges. They are already in the tiles' pipelines, so a copy of the model
    stepped with idle inputs gives them."""
    ahead = copy.deepcopy(model)
    idle = dict(AxiManager().signals, rst_n=1, aresetn=1, adc=[[0, 0, 0]] * 4)
    sums = []
    for _ in range(count):
        sums.append(sum(tile.ted for tile in ahead.tiles[reader]))
        ahead.step(idle)
    return sums


def ports_differing(out, want, check):
    names = []
    if check & 0b1000:
        names += [name for name in AXI_PORTS if out[name] != want[name]]
    groups = (CODE_PORTS if check & 0b0100 else ()) + (DETECTOR_PORTS if check & 0b0010 else ())
    for name in groups:
        names += ["%s %d" % (name, r) for r in range(4) if out[name][r] != want[name][r]]
    return names


def slip_shows(scenario, result, reader, edge, early, span=300):
    """First line and ports that change when the gains of the write performed
    on edge apply one edge early or late, or None within span lines."""
    model = RdcTop(scenario.taps)
    model.readers[reader] = GainSlipReader(scenario.taps, model, reader, edge, early)
    for line in range(min(edge + span, scenario.cycles)):
        ports = ports_differing(model.outputs(), result["outputs"][line],
                                scenario.check_bits(line))
        if ports:
            return line, ports
        model.step(result["stimuli"][line])
    return None


def run_gain_write(taps):
    """TLOOP writes that change kp_shift and ki_shift while the loops of
    readers 0 and 2 track, each landing where the error sums are not 0."""
    sc = Scenario("s1_gain_write", 900, taps, seed=20)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)

    # Reader 2's signal jumps by half a sample. One write waits for an error
    # sum of 48 or more while that loop pulls in.
    jump = 640
    large = 48
    sc.extra_phase[2] = lambda cycle: 0.5 if cycle >= jump else 0.0

    # The write is performed on the fourth edge after its first line, and its
    # gains reach the terms on the fifth
    def errors_ready(reader, minimum):
        def condition(model, cycle):
            sums = errors_ahead(model, reader, 5)
            return sums[3] != 0 and abs(sums[4]) >= minimum
        return condition

    # Groups of writes (line, reader whose errors start the group, least error
    # sum, writes of reader, kp_shift, ki_shift and strobes, None keeping a
    # gain). The writes of a group go back to back, each starting on the line
    # on which the one before has its response. A write of one lane carries
    # ki_shift 15 and pi_delay 7, or kp_shift 15 and loop_en 0, in the lane
    # that it leaves alone.
    both, kp_lane, ki_lane = 0x3, 0x1, 0x2
    groups = [
        (400, 0, 1, [(0, 12, 4, both)]),
        (440, 0, 1, [(0, 9, None, kp_lane), (0, None, 2, ki_lane)]),
        (480, 2, 1, [(2, 8, 1, both)]),
        (520, 2, 1, [(2, 12, None, kp_lane), (2, None, 5, ki_lane)]),
        (560, 0, 1, [(0, 11, None, kp_lane), (2, 9, None, kp_lane)]),
        (jump, 2, large, [(2, 13, 3, both)]),
        (760, 0, 1, [(0, 10, 3, both), (2, 10, 3, both)]),
    ]
    gains = {r: (KP_SHIFT, KI_SHIFT) for r in range(4)}
    planned = []
    read_back = []
    for line, first_reader, minimum, writes in groups:
        for index, (reader, kp, ki, strobes) in enumerate(writes):
            kp = gains[reader][0] if kp is None else kp
            ki = gains[reader][1] if ki is None else ki
            data = tloop_value(kp=kp, ki=ki)
            if strobes == kp_lane:
                data |= 0xFF00
            elif strobes == ki_lane:
                data = data & 0xFF00 | 0xF0
            item = sc.write(reader_base(reader) + TLOOP, data, strobes=strobes, at=line,
                            tag="gain")
            if index == 0:
                item["when"] = errors_ready(first_reader, minimum)
            planned.append((item, index > 0, reader, gains[reader], (kp, ki),
                            minimum if index == 0 else 1))
            gains[reader] = (kp, ki)
        sc.read(reader_base(writes[0][0]) + TLOOP, at=line, tag="gain_read")
        read_back.append(tloop_value(kp=gains[writes[0][0]][0], ki=gains[writes[0][0]][1]))

    edges = {}

    def follow(scenario, model, cycle, out):
        refill = [model.refill[a] != 0 for a in range(2)]
        edges[cycle + 1] = [(model.regfile.fields[r]["loop_en"],
                             model.regfile.fields[r]["kp_shift"],
                             model.regfile.fields[r]["ki_shift"], refill[r // 2],
                             sum(tile.ted for tile in model.tiles[r])) for r in range(4)]

    performed = []

    def watch(scenario, model, cycle):
        plan = model.write_done
        if plan is not None and plan["kind"] == "reader" and plan["index"] == TLOOP >> 2:
            performed.append((cycle + 1, plan["reader"]))

    sc.hooks.append(follow)
    sc.post_hooks.append(watch)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"

    # Every write is performed with the loop running and changes the gains on
    # its edge. Its old gains meet a nonzero error on that edge and its new
    # ones on the next, and applying them one edge early or late changes a port.
    landed = [(edge, reader) for edge, reader in performed if edge > sc.traffic_start]
    assert len(landed) == len(planned), (landed, len(planned))
    directions = set()
    previous = None
    for (edge, reader), (item, follower, target, before, after, minimum) in zip(landed,
                                                                                planned):
        early = slip_shows(sc, result, reader, edge, early=True)
        late = slip_shows(sc, result, reader, edge, early=False)
        print("s1_gain_write: reader %d, first line %d, performed on edge %d, (kp_shift,"
              " ki_shift) %s to %s, error sums %d and %d; one edge early changes %s, one"
              " edge late %s" % (reader, item["start"], edge, before, after,
                                 edges[edge][reader][4], edges[edge + 1][reader][4],
                                 early, late))
        assert reader == target and item["result"][:2] == ("b", 0)
        assert edges[edge][reader][:4] == (1,) + before + (False,), edges[edge][reader]
        assert edges[edge + 1][reader][:4] == (1,) + after + (False,), edges[edge + 1][reader]
        assert edges[edge][reader][4] != 0 and abs(edges[edge + 1][reader][4]) >= minimum
        assert early is not None and late is not None
        if follower:
            assert item["start"] == previous["result"][-1], (item["start"], previous["result"])
        previous = item
        for name, old, new in zip(("kp", "ki"), before, after):
            if new != old:
                directions.add((name, new > old))
    assert directions == {("kp", True), ("kp", False), ("ki", True), ("ki", False)}
    reads = [item[2] for item in results(sc, "gain_read")]
    print("s1_gain_write: TLOOP read after each group %s" % ([hex(v) for v in reads],))
    assert reads == read_back, [hex(v) for v in read_back]
    return sc, result


def run_coef_every_tap(taps):
    """A distinct value written to every coefficient of every reader with
    LMS off, some taps changed again in one byte lane, and all read back."""
    sc = Scenario("s4_coef_every_tap", 1200, taps, seed=21)
    standard_channels(sc, ppm=-200.0)
    reset = reset_values(taps)
    for r in range(4):
        sc.write(reader_base(r) + LMS, lms_value(en=0), at=24, tag="lms_off")

    # Whole-word writes, negative values sign-extended as software writes them
    expected = {}
    lost = {}
    for r in range(4):
        for k in range(taps):
            addr = coef_addr(r, k)
            value = (0x2A5 + 37 * (taps * r + k)) & 0x3FF
            word = value | (0xFFFFFC00 if value & 0x200 else 0)
            sc.write(addr, word, at=24, tag="word")
            expected[addr] = value
            lost[addr] = [reset[addr]]

    # One byte lane rewritten on every third tap, the other lanes carrying
    # wrong values. The lane is chosen so that a lost whole-word write still
    # leaves another value.
    for r in range(4):
        for k in range(taps):
            if (r + k) % 3:
                continue
            addr = coef_addr(r, k)
            old = expected[addr]
            if k % 2 or (old ^ reset[addr]) & 0x300 == 0:
                strobes = 0x2
                high = ((old >> 8) + 1 + r % 3) & 0x3
                data = 0x5A00A4FC | high << 8
                merged = (old & 0xFF) | high << 8
                without_word = (reset[addr] & 0xFF) | high << 8
            else:
                strobes = 0x1
                low = (old + 0x5B) & 0xFF
                data = 0xC3A5FF00 | low
                merged = (old & 0x300) | low
                without_word = (reset[addr] & 0x300) | low
            sc.write(addr, data, strobes=strobes, at=24, tag="lane")
            lost[addr] = [reset[addr], old, without_word]
            expected[addr] = merged

    for addr in expected:
        sc.read(addr, at=24, tag="read")
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"
    assert all(item["result"][:2] in (("b", 0), ("r", 0)) for item in sc.manager.log)

    # Every tap ends on its own value, which no lost write would give
    values = list(expected.values())
    assert len(set(values)) == len(values)
    assert all(expected[addr] not in lost[addr] for addr in expected)
    reads = [(item["addr"], item["result"][2]) for item in sc.manager.log if item["tag"] == "read"]
    wrong = [(hex(addr), hex(value)) for addr, value in reads if value != expected[addr]]
    masters = [[v & 0x3FF for v in reader.master] for reader in result["model"].readers]
    lanes = sum(1 for item in sc.manager.log if item["tag"] == "lane")
    last = max(item["result"][-1] for item in sc.manager.log)
    print("s4_coef_every_tap: %d whole-word and %d lane writes, %d reads, last response at"
          " %d, differing %s" % (len(expected), lanes, len(reads), last, wrong))
    assert len(reads) == len(expected) and not wrong
    assert masters == [[expected[coef_addr(r, k)] for k in range(taps)] for r in range(4)]
    return sc, result


# restart, refill and AXI reset

class Release15Reader(Reader):
    """Reader with release 1.5's refill. With terms, the loop terms load the
    last word's errors on the last active edge before a stop and apply them
    on the first active edge after the restart. With hold_off, a selection
    made before the stop or in the refill holds off samples of valid words."""

    def __init__(self, taps, terms=False, hold_off=False):
        super().__init__(taps)
        self.terms = terms
        self.hold_off = hold_off

    def step(self, *args, **named):
        if self.terms:
            named["run_next"] = 1
        super().step(*args, **named)

    def gated_next(self, refill, adc_pins, regs, ack_coef, tile_outputs, hold_next,
                   run_next=1):
        result = super().gated_next(refill, adc_pins, regs, ack_coef, tile_outputs,
                                    hold_next, run_next)
        if self.hold_off:
            result["hold_count"] = hold_next
        return result


class Release15Slave(AxiSlave):
    """AXI slave of release 1.5, whose BVALID and RVALID still follow the
    handshakes on the first edge that samples s_axi_aresetn low."""

    def edge(self, stim, *rest):
        if stim["aresetn"] or self.axi_rst_q:
            super().edge(stim, *rest)
            return
        super().edge(dict(stim, aresetn=1), *rest)
        self.axi_rst_q = 1


def release15(terms=False, hold_off=False, slave=False):
    def install(model):
        if terms or hold_off:
            model.readers = [Release15Reader(model.taps, terms, hold_off) for _ in range(4)]
        if slave:
            model.axi = Release15Slave()
    return install


def replay(scenario, result, install):
    """Outputs of a model changed by install on the run's own stimulus, and
    the first line and ports at which they differ from the run's, or None."""
    model = RdcTop(scenario.taps)
    install(model)
    outputs = []
    first = None
    for line, stim in enumerate(result["stimuli"]):
        out = model.outputs()
        outputs.append(out)
        if first is None:
            ports = ports_differing(out, result["outputs"][line], scenario.check_bits(line))
            if ports:
                first = (line, ports)
        model.step(stim)
    return outputs, first


def read_data(item, outputs):
    """RDATA of a read as the manager took it, from the given outputs."""
    line = item["result"][-1] - 1
    assert outputs[line]["rvalid"], item["result"]
    return outputs[line]["rdata"]


def run_restart_terms(taps):
    """Actuator 0 stopped and restarted six times while the loops of readers
    0 and 1 track random words, with FREQ, GAIN and PHASE of reader 0 read
    before each restart and again inside its refill."""
    sc = Scenario("f1_restart_terms", 1300, taps, seed=22)
    standard_channels(sc, ppm=-200.0)
    for r in (0, 1):
        sc.channels[r] = RandomSamples(80 + r)
        base = reader_base(r)
        sc.config_items += [sc.write(base + TLOOP, tloop_value(kp=8, ki=4), at=24),
                            sc.write(base + GLOOP, 1 | 3 << 4, at=24)]
    registers = [reader_base(0) + offset for offset in (FREQ, GAIN, PHASE)]
    preset = 0x012346
    later = 1 << 30
    rng = random.Random(sc.seed)
    trials = []
    for index in range(6):
        trial = {"wait": rng.randint(60, 200),
                 "stop": sc.write(ACT_ENABLE, 0b10, at=later, tag="stop"),
                 "before": [sc.read(addr, at=later, tag="before") for addr in registers]}
        if index % 2:
            trial["preset"] = sc.write(registers[0], preset, at=later, tag="preset")
            trial["preset_read"] = sc.read(registers[0], at=later, tag="preset_read")
        trial["restart"] = sc.write(ACT_ENABLE, 0b11, at=later, tag="restart")
        trial["refill"] = [sc.read(addr, at=later, tag="refill") for addr in registers]
        trials.append(trial)
    acts = []

    # The stop comes 60 to 200 cycles after the traffic starts or the refill
    # before it ends, and the reads before the restart 20 cycles after it
    def schedule(scenario, model, cycle, out):
        if scenario.traffic_start is not None and trials[0]["stop"]["at"] == later:
            trials[0]["stop"]["at"] = scenario.traffic_start + trials[0]["wait"]

    def follow(scenario, model, cycle):
        edge = cycle + 1
        if acts and acts[-1][1] == model.regfile.act:
            return
        acts.append((edge, model.regfile.act))
        count = len(acts) - 1
        if count % 2:
            trial = trials[count // 2]
            for item in trial["before"] + [trial.get("preset"), trial.get("preset_read"),
                                           trial["restart"]] + trial["refill"]:
                if item is not None:
                    item["at"] = edge + 20
        elif count // 2 < len(trials):
            # the write is performed four edges after its first line
            trials[count // 2]["stop"]["at"] = edge + 35 + trials[count // 2]["wait"] - 4

    sc.hooks.append(schedule)
    sc.post_hooks.append(follow)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"
    assert [act for _, act in acts] == [3] + [2, 3] * len(trials), acts
    old, first = replay(sc, result, release15(terms=True))

    # Inside the refill the integrators hold, the preset included, and the
    # accumulator moves by FREQ alone from the first active edge f + 3
    moved = 0
    for index, trial in enumerate(trials):
        stop, restart = acts[1 + 2 * index][0], acts[2 + 2 * index][0]
        before = [item["result"][2] for item in trial["before"]]
        refill = [item["result"][2] for item in trial["refill"]]
        edges = [item["result"][4] + 2 for item in trial["refill"]]
        old_refill = [read_data(item, old) for item in trial["refill"]]
        held = list(before[:2])
        if "preset" in trial:
            assert trial["preset_read"]["result"][2] == preset, trial["preset_read"]["result"]
            held[0] = preset
        print("f1_restart_terms: stop on edge %d, restart on edge %d; FREQ, GAIN, PHASE before"
              " %s, read on edges %s inside the refill %s; release 1.5 %s" % (
                  stop, restart, [hex(v) for v in before], [edge - restart for edge in edges],
                  [hex(v) for v in refill], [hex(v) for v in old_refill]))
        assert all(item["result"][4] + 2 > stop + 2 for item in trial["before"])
        assert all(restart + 4 <= edge <= restart + 35 for edge in edges), edges
        assert refill[:2] == held, (refill, held)
        assert refill[2] == (before[2] + held[0] * (edges[2] - restart - 3)) & MASK24
        if old_refill[:2] != refill[:2]:
            moved += 1
    print("f1_restart_terms: release 1.5 moves FREQ or GAIN inside %d of %d refills, first"
          " port changed %s" % (moved, len(trials), first))
    assert moved == len(trials) and first is not None
    return sc, result


def tone_channel(origin, shift=0):
    """Sample i = 3 (word - origin) + k + shift is round(12 + 12 sin(2 pi i / 10))."""
    return ToneSamples(origin, shift, period=10, mean=12.0, amplitude=12.0)


def strobe_text(outputs, reader, first, count=12):
    return "".join(str(out["det_sync_phase"][reader]) if out["det_sync"][reader] else "."
                   for out in outputs[first:first + count])


def run_refill_sync(taps):
    """Sync marks every ten samples, so that every selection holds off the
    next peak. Two restarts differ only in the stream before the stop, which
    is shifted by five samples in the second, and a core reset follows."""
    sc = Scenario("f2_refill_sync", 1000, taps, seed=23)
    readers = (0, 2)
    for r in range(4):
        sc.channels[r] = SwitchedChannel([(0, tone_channel(0))])

    def settings(at, chosen):
        return [sc.write(reader_base(r) + offset, value, at=at)
                for r in chosen for offset, value in ((SYNC_PATTERN, 0xFFFF),
                                                      (SYNC_THRESHOLD, 100))]

    sc.config_items += settings(24, readers)

    # Trials (kind, line of the stop or reset, shift of the stream before it).
    # The stream of a restart trial starts 200 cycles before the stop, and
    # the restart is written 20 cycles after it.
    trials = [("restart", 296, 0), ("restart", 596, 5), ("reset", 800, 0)]
    for kind, line, shift in trials:
        for r in range(4):
            sc.channels[r].sources.append((line - 200, tone_channel(0, shift)))
        if kind == "restart":
            sc.write(ACT_ENABLE, 0b00, at=line, tag="stop")
            sc.write(ACT_ENABLE, 0b11, at=line + 20, tag="restart")
        else:
            sc.core_reset.append((line, line + 20))
            settings(line + 22, readers[:1])
    starts = []
    state = {"act": 3, "reset": 1}

    # After the restart or the reset every trial drives the same stream. Its
    # sample 0 is in the word that the port would take on the edge after f.
    def follow(scenario, model, cycle):
        edge = cycle + 1
        restart = model.regfile.act == 3 and state["act"] == 0
        reset = not model.reset_q2 and state["reset"] and edge > 30
        state.update(act=model.regfile.act, reset=model.reset_q2)
        if restart or reset:
            starts.append((edge, "restart" if restart else "reset"))
            origin = edge if restart else edge + 1
            for r in range(4):
                sources = scenario.channels[r].sources
                sources.append((edge, tone_channel(origin)))
                sources.sort(key=lambda item: item[0])

    sc.post_hooks.append(follow)
    result = simulate(sc)
    outs = result["outputs"]
    assert [kind for _, kind in starts] == [kind for kind, _, _ in trials], starts
    old, first = replay(sc, result, release15(hold_off=True))
    texts = {}
    old_texts = {}
    for (edge, kind), (_, line, shift) in zip(starts, trials):
        valid = next(n for n in range(edge, sc.cycles) if outs[n]["det_valid"][0])
        assert valid == edge + (35 if kind == "restart" else 33), (edge, valid)
        for r in readers:
            texts[line, r] = strobe_text(outs, r, valid)
            old_texts[line, r] = strobe_text(old, r, valid)
        print("f2_refill_sync: %s on edge %d, stream shifted by %d before it, first valid word"
              " on line %d; det_sync of readers %s over the first 12 valid words %s, release"
              " 1.5 %s" % (kind, edge, shift, valid, readers,
                           [texts[line, r] for r in readers],
                           [old_texts[line, r] for r in readers]))
    print("f2_refill_sync: first port that release 1.5 changes %s" % (first,))

    # The two restarts give the same strobes, which release 1.5 does not, and
    # after the reset it holds off a sample that the refill selected
    first_stop, second_stop, reset = (line for _, line, _ in trials)
    for r in readers:
        assert texts[first_stop, r] == texts[second_stop, r], r
        assert sum(c != "." for c in texts[first_stop, r]) >= 2, texts[first_stop, r]
        assert old_texts[first_stop, r] != old_texts[second_stop, r], r
    assert sum(c != "." for c in texts[reset, 0]) >= 2, texts[reset, 0]
    assert old_texts[reset, 0] != texts[reset, 0]
    return sc, result


def run_axi_reset_valid(taps):
    """AXI resets that meet a write response and a read response waiting for
    BREADY and RREADY, and a response that completes on the edge that first
    samples the reset."""
    sc = Scenario("f3_axi_reset_valid", 260, taps, seed=24)
    standard_channels(sc, ppm=-200.0)
    sc.manager = HeldReadyManager()
    cases = []

    # Edge 74 is the first to sample the reset low. The write is performed on
    # 62 and its BVALID rises on 64, the read on 66 and its RVALID on 68.
    write = sc.write(SCRATCH, 0x600DF00D, at=58, bready_delay=100, tag="waiting_write")
    read = sc.read(0x000, at=62, together=True, rready_delay=100, tag="waiting_read")
    sc.axi_reset.append((72, 80))
    sc.manager.held.append((72, 80))
    after = sc.read(SCRATCH, at=80, tag="after")
    cases.append(("waiting", 74, 80, [write, read], after))

    # A write and a read whose responses would rise on the edge that first
    # samples the reset
    write = sc.write(SCRATCH, 0x0BADCAFE, at=128, tag="done_write")
    sc.axi_reset.append((132, 136))
    after = sc.read(SCRATCH, at=136, tag="after")
    cases.append(("write done", 134, 136, [write], after))
    read = sc.read(0x000, at=178, tag="done_read")
    sc.axi_reset.append((182, 186))
    after = sc.read(SCRATCH, at=186, tag="after")
    cases.append(("read done", 184, 186, [read], after))

    performed = []

    def watch(scenario, model, cycle):
        if model.write_done is not None:
            performed.append(cycle + 1)

    sc.post_hooks.append(watch)
    result = simulate(sc)
    assert not sc.manager.busy(), "a transfer never completed"
    outs = result["outputs"]
    old, first = replay(sc, result, release15(slave=True))
    valid = lambda outputs, n: (outputs[n]["bvalid"], outputs[n]["rvalid"])
    for name, sampled, end, items, after in cases:
        lines = range(sampled, end + 2)
        print("f3_axi_reset_valid: %s, reset first sampled on edge %d; (BVALID, RVALID) on"
              " lines %d to %d %s, release 1.5 %s; transfers %s; read after %s" % (
                  name, sampled, sampled - 2, end + 1,
                  [valid(outs, n) for n in range(sampled - 2, end + 2)],
                  [valid(old, n) for n in range(sampled - 2, end + 2)],
                  [item["result"] for item in items], after["result"]))
        assert all(valid(outs, n) == (0, 0) for n in lines), name
        assert valid(old, sampled) != (0, 0), name
        assert all(item["result"] == ("dropped", sampled - 2) for item in items), name
        assert after["result"][:3] == ("r", 0, items[0]["data"] if name != "read done"
                                       else 0x0BADCAFE), after["result"]
        assert after["result"][4] == end + 4, after["result"]
    assert valid(outs, 73) == (1, 1)
    assert performed[:2] == [62, 132], performed
    print("f3_axi_reset_valid: writes performed on edges %s; first port that release 1.5"
          " changes %s" % (performed, first))
    assert first is not None
    return sc, result


# Tile runs kept as committed, by (reader, phase). Their top runs have changed
# since they were traced, and the tile bench is locked, so the tile model runs
# on each committed stim.hex and must give the committed expect.hex. The
# digests also catch a change in inputs that the tile ignores, such as the
# random address and data on the idle cfg port of tile_settings.
KEPT_TILE_RUNS = {
    "tile_datapath": (2, 0, ("b4648ffa2a47feac4719901887e431a11520aced94b93cb6bdba428ec076e200",
                             "ba5db4fb7332a646eac801e73f01b8f0ee76d43c193f39b33fc8a6b416d7e1c3",
                             "c2fefafd4256520fb6657a694427566da3222bf2e0ea1bb36476da7f3ac738fa")),
    "tile_datapath_p2": (3, 2, ("6f525f86eb0ef2e7239d141dabce6138e411039d634ea542bc0647d1d9df79c5",
                                "8df3aab58ccf2d7d189d8472f6999de2466b11767f87c7ec13662fd4ad204f4d",
                                "947c5590ed7616b12e8d96d20a432f1e03198bb2d4941d7d046258b48aafc594")),
    "tile_batch_code": (3, 0, ("8dcdfef71662b283ffc23ef59437d70ea8e134dd04d4208ee85f7414a9c7eb68",
                               "57370fbe8dd03f9e836eb55eae6bbb8f218d352679ede7b795b71920f75c38f9",
                               "cf84fec86ec62fcc8e7cc197066058eaa73366787919c2f7161d44439ef7a132")),
    "tile_settings": (2, 1, ("80b6a3a55f88c4f0d1776632dd5f39fd937a0ca865eca58b993824a727f2759e",
                             "a7b6d7fcdceab3082ae20c8d8b7551b6c30a24bcdd571d7dfc284f7ec991e313",
                             "977c6acf6ef845d20ca2c06183a95d29f738398533caa4950c00dd336dbff938")),
}


def tile_stim_inputs(text):
    """Tile inputs of one stim line, the inverse of tile_stim_line."""
    value = int(text, 16)
    fields = []
    for bits in (16, 5, 1, 1, 8, 8, 9, 9, 6, 6, 6, 6, 1, 1):
        fields.append(value & ((1 << bits) - 1))
        value >>= bits
    (cfg_data, cfg_addr, cfg_we, restart, eq_b, eq_a, interp_b, interp_a, mu,
     adc0, adc1, adc2, clk_en, rst_n) = fields
    adc_word = [sext(adc0, 6), sext(adc1, 6), sext(adc2, 6)]
    return (rst_n, clk_en, adc_word, mu, sext(interp_a, 9), sext(interp_b, 9), sext(eq_a, 8),
            sext(eq_b, 8), restart, cfg_we, cfg_addr, cfg_data)


def keep_tile_run(name, taps):
    reader, phase, digests = KEPT_TILE_RUNS[name]
    texts = {}
    for file, digest in zip(("info.hex", "stim.hex", "expect.hex"), digests):
        data = (COMMITTED / name / file).read_bytes()
        assert hashlib.sha256(data).hexdigest() == digest, "%s/%s differs from the kept copy" % (
            name, file)
        texts[file] = data.decode().split()
    info = [int(word, 16) for word in texts["info.hex"]]
    stim, expect = texts["stim.hex"], texts["expect.hex"]
    assert info[0] == len(stim) == len(expect) and info[6:8] == [phase, reader], name
    tile = Tile(phase, taps)
    checked = 0
    for line, (stim_text, expect_text) in enumerate(zip(stim, expect)):
        inputs = tile_stim_inputs(stim_text)
        check = int(expect_text, 16) >> 80 & 1
        assert tile_stim_line(inputs) == stim_text, (name, line)
        assert tile_expect_line(tile.outputs(), check) == expect_text, (name, line)
        checked += check
        tile.step(*inputs)
    write_case(name, info, stim, expect)
    print("%s: kept, reader %d phase %d, the tile model gives every line of expect.hex"
          " (%d lines, %d checked)" % (name, reader, phase, len(expect), checked))


RUNS = {
    "workload": run_workload,
    "phase_step": run_phase_step,
    "r1_pi_delay0": lambda taps: run_pi_delay(taps, 0),
    "r1_pi_delay7": lambda taps: run_pi_delay(taps, 7),
    "r2_reset_stopped": run_reset_stopped,
    "r4_sync_phases": run_sync_phases,
    "r5_restart": run_restart,
    "r6_coef_writes": run_coef_writes,
    "r7_batches": run_batches,
    "core_reset": run_core_reset,
    "axi_reset": run_axi_reset,
    "port_collisions": run_port_collisions,
    "g13_refill_batch": run_refill_batch,
    "axi_reset_mask": run_axi_reset_mask,
    "e1_half_write": run_half_write,
    "e2_coef_read_write": run_coef_read_write,
    "e3_reset_half_write": run_reset_half_write,
    "reset_first_access": run_reset_first_access,
    "s1_gain_write": run_gain_write,
    "s4_coef_every_tap": run_coef_every_tap,
    "f1_restart_terms": run_restart_terms,
    "f2_refill_sync": run_refill_sync,
    "f3_axi_reset_valid": run_axi_reset_valid,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (all when none given)")
    parser.add_argument("--taps", type=int, default=None,
                        help="EQ_TAPS (default: the value in rtl/rdc_pkg.sv)")
    parser.add_argument("--out", default=None, help="folder for the runs (default tests/cases)")
    parser.add_argument("--verify", action="store_true",
                        help="write into a scratch folder and compare with tests/cases")
    args = parser.parse_args()
    global CASES
    committed = CASES
    scratch = None
    if args.verify:
        scratch = tempfile.TemporaryDirectory()
        CASES = Path(scratch.name)
    elif args.out:
        CASES = Path(args.out)
    taps = args.taps or package_taps(REPO)
    names = args.runs or list(RUNS) + list(KEPT_TILE_RUNS)
    for name in names:
        if name in KEPT_TILE_RUNS:
            keep_tile_run(name, taps)
            continue
        sc, result = RUNS[name](taps)
        store(sc, result)
    if not args.verify:
        return 0

    stale = []
    for folder in sorted(CASES.iterdir()):
        for path in sorted(folder.iterdir()):
            other = committed / folder.name / path.name
            if not other.exists() or not filecmp.cmp(path, other, shallow=False):
                stale.append("%s/%s" % (folder.name, path.name))
    scratch.cleanup()
    for name in stale:
        print("stale: tests/cases/%s" % name)
    print("%d passed, %d failed" % (1 if not stale else 0, 1 if stale else 0))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
