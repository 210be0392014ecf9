#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases/ from the reference model."""

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from front_end import EdgeChannel, ReadChannel  # noqa: E402
from rdc_model import RdcTop, package_taps, SYNC_LEN  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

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
            tag=None, bready_delay=0):
        item = {"kind": kind, "addr": addr, "data": data, "strobes": strobes, "at": at,
                "when": when, "together": together, "tag": tag, "bready_delay": bready_delay}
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
                if s["wvalid"] and previous["wready"]:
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

        # bready hold-back for a slow response
        if self.write is not None and self.write["bready_wait"] > 0:
            self.write["bready_wait"] -= 2
            s["bready"] = 0 if self.write["bready_wait"] > 0 else 1
        else:
            s["bready"] = 1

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
                self.write = {"item": item, "start": cycle, "bready_wait": item["bready_delay"]}
                s.update(awaddr=item["addr"], awvalid=1, wdata=item["data"] & 0xFFFFFFFF,
                         wstrb=item["strobes"], wvalid=1)
                if item["bready_delay"]:
                    s["bready"] = 0
            else:
                if self.read is not None or not (idle or item["together"]):
                    break
                self.read = {"item": item, "start": cycle}
                s.update(araddr=item["addr"], arvalid=1)
            item["start"] = cycle
            self.queue.pop(0)
        return dict(s)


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
        self.tile = None
        self.tile_name = None
        self.top_case = True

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
    expect_lines = []
    tile_stim = []
    tile_expect = []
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
        expect_lines.append(expect_line(out, scenario.check_bits(cycle)))
        if scenario.tile is not None:
            r, p = scenario.tile
            tile_stim.append(tile_stim_line(model.tile_port_inputs(r, p)))
            tile_expect.append(tile_expect_line(model.tiles[r][p].outputs(),
                                                scenario.tile_check(cycle)))
        model.step(stim)
        for hook in scenario.post_hooks:
            hook(scenario, model, cycle)
        previous = out
    return {"model": model, "stim": stim_lines, "expect": expect_lines,
            "tile_stim": tile_stim, "tile_expect": tile_expect, "outputs": outputs}


def write_case(name, info, stim, expect):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "info.hex").write_text("".join(format(v & 0xFFFFFFFF, "08x") + "\n" for v in info))
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")


def store(scenario, result):
    info = list(scenario.info)
    info[0] = scenario.cycles
    if scenario.top_case:
        write_case(scenario.name, info, result["stim"], result["expect"])
    if scenario.tile is not None:
        tile_info = [0] * 16
        tile_info[0] = scenario.cycles
        tile_info[6] = scenario.tile[1]
        tile_info[7] = scenario.tile[0]
        write_case(scenario.tile_name, tile_info, result["tile_stim"], result["tile_expect"])


def standard_channels(scenario, ppm=0.0, words=None):
    words = words or scenario.cycles + 16
    for r in range(4):
        scenario.channels[r] = ReadChannel(scenario.seed * 10 + r, words, pw50=1.0,
                                           amplitude=16.0, ppm=ppm)


# runs

def run_workload(taps):
    sc = Scenario("workload", 3000, taps, seed=1)
    sc.tile = (0, 1)
    sc.tile_name = "tile_workload"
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


def run_sync_phases(taps):
    sc = Scenario("r4_sync_phases", 1500, taps, seed=5)
    standard_channels(sc)
    sc.configure_all(at=24, lms=False)
    marks = {}
    for r in range(4):
        base = 3 * 600 + 40 * r
        marks[r] = [base, base + 3 * 100 + 1, base + 3 * 200 + 2]
        add_marks(sc, r, marks[r])
    result = simulate(sc)
    for r in range(4):
        strobes = sync_strobes(result["outputs"], r)
        phases = sorted(p for _, p in strobes)
        print("r4_sync_phases: reader %d strobes (line, phase) %s" % (r, strobes))
        assert phases == [0, 1, 2], strobes
    return sc, result


def run_restart(taps):
    sc = Scenario("r5_restart", 1600, taps, seed=6)
    standard_channels(sc, ppm=-200.0)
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
    result = simulate(sc)
    outs = result["outputs"]
    gaps = [n for n in range(sc.traffic_start + 100, sc.cycles) if not outs[n]["det_valid"][0]]
    print("r5_restart: stop of actuator 0 issued in line %d with %d samples in the batch;"
          " reader 0 invalid in lines %d..%d; actuator 1 stop %s start %s" % (
              state["stop"][0], state["stop"][1], gaps[0], gaps[-1],
              results(sc, "stop1")[0][4], results(sc, "start1")[0][4]))
    return sc, result


def run_coef_writes(taps):
    sc = Scenario("r6_coef_writes", 1400, taps, seed=7)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    sc.write(ACT_ENABLE, 0b01, at=500, tag="stop")
    sc.write(coef_addr(2, 5), 0x3F0, at=500, tag="stopped_write")
    sc.read(coef_addr(2, 5), at=500, tag="stopped_read")
    sc.write(ACT_ENABLE, 0b11, at=500, tag="start")
    sc.read(coef_addr(2, 5), at=560, tag="after_start")
    state = {"hits": []}

    def tap_arrives(reader_index, offset, name):
        def condition(model, cycle):
            tile = model.tiles[reader_index][0]
            actuator = reader_index // 2
            ok = (tile.send_seq == offset and tile.lms_armed
                  and model.refill[actuator] == 0 and model.run_top[actuator])
            if ok:
                state[name] = cycle
            return ok
        return condition

    # tap 0 reaches the input stage, or the delta stage, on the write's edge
    sc.write(coef_addr(0, 0), 0x3FB, at=800, when=tap_arrives(0, 1, "in_stage"),
             tag="drop_in")
    sc.read(coef_addr(0, 0), at=800, tag="drop_in_read")
    sc.write(coef_addr(2, 0), 0x3FC, at=900, when=tap_arrives(2, 2, "delta_stage"),
             tag="drop_delta")
    sc.read(coef_addr(2, 0), at=900, tag="drop_delta_read")

    def watch(scenario, model, cycle):
        plan = model.write_done
        if plan is not None and plan["kind"] == "coef" and plan["index"] == 0 and cycle > 700:
            reader = model.readers[plan["reader"]]
            state["hits"].append((cycle + 1, plan["reader"], reader.in_valid, reader.in_tap,
                                  reader.d_valid, reader.d_tap))

    sc.post_hooks.append(watch)
    result = simulate(sc)
    print("r6_coef_writes: stopped write/read %s %s, after restart %s" % (
        results(sc, "stopped_write"), results(sc, "stopped_read"), results(sc, "after_start")))
    assert results(sc, "stopped_read")[0][2] == 0x3F0
    assert results(sc, "after_start")[0][2] == 0x3F0
    print("r6_coef_writes: COEF 0 writes (edge, reader, in_valid, in_tap, d_valid, d_tap"
          " after it) %s; read back %s %s" % (
              state["hits"], results(sc, "drop_in_read"), results(sc, "drop_delta_read")))
    assert results(sc, "drop_in_read")[0][2] == 0x3FB
    assert results(sc, "drop_delta_read")[0][2] == 0x3FC
    return sc, result


def run_batches(taps):
    sc = Scenario("r7_batches", 1700, taps, seed=8)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    sc.write(ACT_ENABLE, 0b01, at=300, tag="stop")
    sc.write(reader_base(2) + LMS, lms_value(batch_code=5), at=300)
    sc.write(reader_base(3) + LMS, lms_value(batch_code=7), at=300)
    sc.read(reader_base(3) + LMS, at=300, tag="code7")
    sc.write(ACT_ENABLE, 0b11, at=300, tag="start")
    result = simulate(sc)
    model = result["model"]
    lengths = [model.tiles[r][0].batch_len for r in range(4)]
    print("r7_batches: batch lengths %s, LMS of reader 3 reads %s" % (
        lengths, hex(results(sc, "code7")[0][2])))
    assert lengths == [32, 32, 1024, 1024]
    return sc, result


def run_core_reset(taps):
    sc = Scenario("core_reset", 1100, taps, seed=9)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    reset_start = 600
    sc.write(SCRATCH, 0x12345678, at=500, tag="scratch")
    sc.read(reader_base(1) + PHASE, at=reset_start - 10, tag="before")
    sc.write(SCRATCH, 0xCAFE0001, at=reset_start, tag="aborted_write")
    sc.read(SCRATCH, at=reset_start, together=True, tag="aborted_read")
    sc.core_reset.append((reset_start, reset_start + 20))
    first = reset_start + 22
    sc.read(SCRATCH, at=first, tag="first_after")
    sc.configure_all(at=first, startup=False)
    result = simulate(sc)
    first_read = results(sc, "first_after")[0]
    print("core_reset: read before %s; write and read at the reset %s %s; first read after"
          " %s" % (results(sc, "before"), results(sc, "aborted_write"),
                   results(sc, "aborted_read"), first_read))
    assert results(sc, "aborted_write")[0][1] == 2
    assert results(sc, "aborted_read")[0][1] == 2
    assert first_read[4] == first + 2, first_read
    assert first_read[2] == 0
    return sc, result


def run_axi_reset(taps):
    sc = Scenario("axi_reset", 1100, taps, seed=10)
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    state = {}

    def burst(model, cycle):
        return model.readers[1].in_valid and model.readers[1].in_tap <= 1

    sc.write(reader_base(1) + SLICER, 30 | LEVEL << 8, at=600, when=burst, tag="pending")

    def start_reset(scenario, model, cycle, out):
        if "reset" in state or cycle % 2 or cycle < 600:
            return
        axi = model.axi
        if axi.wr_busy and model.readers[1].lms_write(model.run_top[0], model.refill[0] != 0):
            state["reset"] = cycle
            scenario.axi_reset.append((cycle, cycle + 6))
            first = cycle + 8
            state["first"] = first
            scenario.read(reader_base(1) + SLICER, at=first, tag="first_after")

    sc.hooks.append(start_reset)
    result = simulate(sc)
    first_read = results(sc, "first_after")[0]
    print("axi_reset: reset in lines %d..%d with the SLICER write pending (%s); first read"
          " after %s" % (state["reset"], state["reset"] + 5, results(sc, "pending"),
                         first_read))
    assert first_read[2] == THRESHOLD | LEVEL << 8
    assert first_read[4] == state["first"] + 2
    return sc, result


def run_port_collisions(taps):
    sc = Scenario("port_collisions", 1300, taps, seed=11)
    standard_channels(sc, ppm=-200.0)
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
        if plan is not None and plan["kind"] == "reader" and plan["reader"] == 3:
            state["freq"].append((cycle + 1, state["intg"], model.readers[3].freq))

    sc.hooks.append(before)
    sc.post_hooks.append(after)
    result = simulate(sc)
    waiting = results(sc, "waiting")[0]
    print("port_collisions: SYNC_PATTERN write during an LMS burst answered %s" % (waiting,))
    assert waiting[4] - waiting[2] > 6
    print("port_collisions: SCRATCH write and read together %s %s" % (
        results(sc, "together_write"), results(sc, "together_read")))
    assert results(sc, "together_read")[0][2] == 0xA5A50F0F
    print("port_collisions: COEF write and read together %s %s" % (
        results(sc, "coef_write"), results(sc, "coef_read")))
    print("port_collisions: FREQ write (edge, integrator term, value after) %s; read %s" % (
        state["freq"], results(sc, "freq_read")))
    assert state["freq"][-1][1] != 0 and state["freq"][-1][2] == 0xC00
    return sc, result


def run_tile_settings(taps):
    sc = Scenario("tile_settings_top", 1600, taps, seed=12)
    sc.tile = (2, 1)
    sc.tile_name = "tile_settings"
    sc.top_case = False
    standard_channels(sc, ppm=-200.0)
    sc.configure_all(at=24)
    add_marks(sc, 2, [3 * 500, 3 * 700 + 1])
    base = reader_base(2)
    sc.write(base + SLICER, 24 | 56 << 8, at=400)
    sc.write(base + SYNC_THRESHOLD, 500, at=400)
    sc.write(coef_addr(2, 1), 0x3E0, at=450)
    sc.write(base + SYNC_PATTERN, 0x5A5A, at=520)
    sc.write(base + SYNC_PATTERN, PATTERN, at=560)
    sc.write(base + SLICER, THRESHOLD | LEVEL << 8, strobes=0x1, at=600)
    sc.write(ACT_ENABLE, 0b01, at=700)
    sc.write(base + LMS, lms_value(batch_code=6), at=700)
    sc.write(coef_addr(2, taps - 1), 0x005, at=700)
    sc.write(base + SLICER, 40 | 60 << 8, at=700)
    sc.write(ACT_ENABLE, 0b11, at=700)
    reset_start = 1200
    sc.core_reset.append((reset_start, reset_start + 20))
    sc.configure_all(at=reset_start + 22, startup=False)
    result = simulate(sc)
    print("tile_settings: traced tile reader 2 phase 1 over %d cycles" % sc.cycles)
    return sc, result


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
    "tile_settings": run_tile_settings,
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
    names = args.runs or list(RUNS)
    for name in names:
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
