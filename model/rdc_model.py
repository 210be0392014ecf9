"""Bit-exact, cycle-exact reference model of rdc_top and rdc_tile.

Every block keeps its registers as attributes. A call to step() takes the
inputs of one clock cycle, works out the value of every register after the
next clk edge from the values before it, and only then commits them. The
axi_clk registers change on even clk edges only. The register file sees the
AXI slave through the request register, one clk edge behind it.
"""

import re
from pathlib import Path

SYNC_LEN = 16
REFILL_CYCLES = 32
PI_HIST_DEPTH = 11

ID_VALUE = 0x52444301
OKAY = 0
SLVERR = 2

MASK24 = (1 << 24) - 1


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift8(acc):
    if acc >= 0:
        return (acc + 128) >> 8
    return -((-acc + 128) >> 8)


def package_taps(repo_root=None):
    root = Path(repo_root) if repo_root else Path(__file__).resolve().parent.parent
    text = (root / "rtl" / "rdc_pkg.sv").read_text()
    match = re.search(r"EQ_TAPS\s*=\s*(\d+)", text)
    return int(match.group(1))


# Farrow interpolator

def farrow_stage1(window, phase, mu):
    base = 3 + phase
    xm1 = window[base - 1]
    x0 = window[base]
    x1 = window[base + 1]
    x2 = window[base + 2]
    t = 3 * mu
    t2 = t * t
    t3 = (t2 * t) >> 13
    d1 = x1 - xm1
    d2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    d3 = -xm1 + 3 * x0 - 3 * x1 + x2
    return (x0, d1, d2, d3, t, t2, t3)


def farrow_stage2(stage1):
    x0, d1, d2, d3, t, t2, t3 = stage1
    return (x0, d1 * t, (d2 * t2) >> 13, (d3 * t3) >> 13)


def farrow_stage3(stage2):
    a0, a1, a2, a3 = stage2
    total = (a0 << 14) + a1 + a2 + a3
    return (total + (1 << 11)) >> 12


def farrow(window, phase, mu):
    return farrow_stage3(farrow_stage2(farrow_stage1(window, phase, mu)))


def fir_output(acc):
    return sat(round_shift8(acc), 8)


def slice_decision(z, threshold):
    if z > threshold:
        return 1
    if z < -threshold:
        return -1
    return 0


class Tile:
    def __init__(self, phase, taps=12):
        self.phase = phase
        self.taps = taps

        # free-running
        self.rst_q = 0
        self.clk_en_q = 0
        self.cfg_we_q = 0
        self.cfg_addr_q = 0
        self.cfg_data_q = 0
        self.lms_armed = 0
        self.reset_settings()

        self.reset_datapath()

    def reset_settings(self):
        self.coef = [256] + [0] * (self.taps - 1)
        self.threshold = 16
        self.level = 64
        self.pattern = 0xE9B3
        self.sync_threshold = 1500
        self.batch_code = 0

    def reset_datapath(self):
        self.words = [[0, 0, 0], [0, 0, 0], [0, 0, 0]]
        self.mu = 0
        self.own_y = 0
        self.interp_in_a = 0
        self.interp_in_b = 0
        self.own_z = 0
        self.eq_in_a = 0
        self.eq_in_b = 0
        self.restart_q = 0
        self.farrow1 = (0, 0, 0, 0, 0, 0, 0)
        self.farrow2 = (0, 0, 0, 0)
        self.interp_out = 0
        self.y_history = [0] * 33
        self.fir1 = 0
        self.fir2 = 0
        self.eq_out = 0
        self.z_history = [0] * 21
        self.ted = 0
        self.ged = 0
        self.lms_error = 0
        self.metric = 0
        self.hit = 0
        self.batch_len = 32
        self.batch_active = 0
        self.batch_count = 0
        self.sums = [0] * self.taps
        self.hold = [0] * self.taps
        self.send_seq = -1
        self.lms_valid = 0
        self.lms_tap = 0
        self.lms_data = 0

    def outputs(self):
        return (self.interp_out, self.eq_out, self.eq_out, self.ted, self.ged,
                self.hit, self.metric, self.lms_valid, self.lms_tap, self.lms_data)

    def apply_cfg(self, addr, data):
        if addr < 16:
            if addr < self.taps:
                self.coef[addr] = sext(data, 10)
        elif addr == 16:
            self.threshold = data & 0x7F
            self.level = (data >> 8) & 0x7F
        elif addr == 17:
            self.pattern = data & 0xFFFF
        elif addr == 18:
            self.sync_threshold = data & 0xFFF
        elif addr == 19:
            self.batch_code = min(data & 7, 5)

    def step(self, rst_n, clk_en, adc_word, mu, interp_in_a, interp_in_b,
             eq_in_a, eq_in_b, lms_restart, cfg_we, cfg_addr, cfg_data):
        in_reset = self.rst_q
        restart_now = self.restart_q

        # gated datapath, clock open during reset
        if in_reset:
            self.reset_datapath()
        elif self.clk_en_q:
            self.datapath_edge(adc_word, mu, interp_in_a, interp_in_b,
                               eq_in_a, eq_in_b, lms_restart)

        # settings and other free-running registers
        if in_reset:
            self.reset_settings()
            self.lms_armed = 0
            self.cfg_we_q = 0
            self.cfg_addr_q = 0
            self.cfg_data_q = 0
        else:
            if self.cfg_we_q:
                self.apply_cfg(self.cfg_addr_q, self.cfg_data_q)
            if not self.clk_en_q:
                self.lms_armed = 0
            elif restart_now:
                self.lms_armed = 1
            self.cfg_we_q = cfg_we
            self.cfg_addr_q = cfg_addr
            self.cfg_data_q = cfg_data
        self.rst_q = 0 if rst_n else 1
        self.clk_en_q = clk_en

    def datapath_edge(self, adc_word, mu, interp_in_a, interp_in_b,
                      eq_in_a, eq_in_b, lms_restart):
        phase = self.phase
        taps = self.taps

        # interpolator
        window = self.words[2] + self.words[1] + self.words[0]
        next_farrow1 = farrow_stage1(window, phase, self.mu)
        next_farrow2 = farrow_stage2(self.farrow1)
        next_interp = farrow_stage3(self.farrow2)

        # interpolated stream, newest sample first
        y_word = [0, 0, 0]
        y_word[phase] = self.own_y
        y_word[(phase + 1) % 3] = self.interp_in_a
        y_word[(phase + 2) % 3] = self.interp_in_b
        y_stream = [y_word[2], y_word[1], y_word[0]] + self.y_history[:-3]

        # equalizer
        coef = self.coef
        offset = 2 - phase
        acc = 0
        for k in range(taps):
            acc += coef[k] * y_stream[offset + k]
        next_eq = fir_output(self.fir2)

        # equalized stream
        z_word = [0, 0, 0]
        z_word[phase] = self.own_z
        z_word[(phase + 1) % 3] = self.eq_in_a
        z_word[(phase + 2) % 3] = self.eq_in_b
        z_stream = [z_word[2], z_word[1], z_word[0]] + self.z_history[:-3]

        # slicer and detectors
        threshold = self.threshold
        level = self.level
        z_now = z_stream[2 - phase]
        z_last = z_stream[3 - phase]
        d_now = slice_decision(z_now, threshold)
        d_last = slice_decision(z_last, threshold)
        next_ted = d_now * z_last - d_last * z_now
        next_ged = d_now * z_now - abs(d_now) * level
        next_lms_error = sat(z_now - d_now * level, 8)

        # sync correlator, one word behind the detectors
        pattern = self.pattern
        metric = 0
        base = 5 - phase
        for j in range(SYNC_LEN):
            if (pattern >> j) & 1:
                metric += z_stream[base + j]
            else:
                metric -= z_stream[base + j]
        next_hit = 1 if metric > self.sync_threshold else 0

        # gradient sums
        error = self.lms_error
        grad_base = 17 - phase
        sums = self.sums
        hold = self.hold
        batch_len = self.batch_len
        batch_active = self.batch_active
        batch_count = self.batch_count
        send_seq = self.send_seq
        if self.restart_q:
            batch_len = 32 << self.batch_code
            sums = [error * y_stream[grad_base + k] for k in range(taps)]
            batch_count = 1
            batch_active = 1
            send_seq = -1
        else:
            if batch_active:
                sums = [sums[k] + error * y_stream[grad_base + k] for k in range(taps)]
                batch_count += 1
            if send_seq >= 0:
                send_seq += 1
        if batch_active and batch_count == batch_len:
            assert all(-(1 << 26) <= v < (1 << 26) for v in sums)
            hold = sums
            sums = [0] * taps
            batch_count = 0
            send_seq = 0

        # gradient port
        if 3 <= send_seq < 3 + taps and self.lms_armed:
            tap = send_seq - 3
            next_lms = (1, tap, sat(hold[tap] >> 8, 16))
        else:
            next_lms = (0, 0, 0)
        if send_seq >= 3 + taps - 1:
            send_seq = -1

        assert -256 <= next_interp < 256
        assert -512 <= next_ted < 512 and -512 <= next_ged < 512
        assert -4096 <= metric < 4096

        # commit
        self.y_history = y_stream[:33]
        self.z_history = z_stream[:21]
        self.own_y = self.interp_out
        self.own_z = self.eq_out
        self.words = [list(adc_word), self.words[0], self.words[1]]
        self.mu = mu
        self.farrow1 = next_farrow1
        self.farrow2 = next_farrow2
        self.interp_out = next_interp
        self.interp_in_a = interp_in_a
        self.interp_in_b = interp_in_b
        self.fir2 = self.fir1
        self.fir1 = acc
        self.eq_out = next_eq
        self.eq_in_a = eq_in_a
        self.eq_in_b = eq_in_b
        self.ted = next_ted
        self.ged = next_ged
        self.lms_error = next_lms_error
        self.metric = metric
        self.hit = next_hit
        self.restart_q = lms_restart
        self.sums = sums
        self.hold = hold
        self.batch_len = batch_len
        self.batch_active = batch_active
        self.batch_count = batch_count
        self.send_seq = send_seq
        self.lms_valid, self.lms_tap, self.lms_data = next_lms


class Reader:
    def __init__(self, taps=12):
        self.taps = taps

        # free-running
        self.freq = 0
        self.master = [256] + [0] * (taps - 1)
        self.dprev = [0] * taps
        self.cfg_we = 0
        self.cfg_addr = 0
        self.cfg_data = 0
        self.lms_restart = 0
        self.det_valid = 0
        self.det_sync = 0
        self.det_sync_phase = 0

        self.reset_gated()

    def reset_gated(self):
        self.adc_port = [0, 0, 0]
        self.adc_relay = [0, 0, 0]
        self.prop = 0
        self.intg = 0
        self.gterm = 0
        self.acc_loop = 0
        self.acc_fanout = 0
        self.gint = 128 << 10
        self.pi_coarse = 0
        self.history = [0] * (PI_HIST_DEPTH - 1)
        self.vga_code = 128
        self.det_pipe = [[0, 0, 0] for _ in range(6)]
        self.next_hit = [0, 0, 0]
        self.next_metric = [0, 0, 0]
        self.word_hit = [0, 0, 0]
        self.word_metric = [0, 0, 0]
        self.last_metric = 0
        self.hold_count = 0
        self.in_valid = 0
        self.in_tap = 0
        self.in_sum = 0
        self.d_valid = 0
        self.d_tap = 0
        self.delta = 0

    # combinational views of the current registers

    def phase_mu(self, pi_delay):
        used = self.history[pi_delay + 2]
        diff = (self.acc_fanout - (used << 17)) & MASK24
        if diff >> 23:
            return 0
        if diff >= 1 << 17:
            return 63
        return (diff >> 11) & 63

    def lms_write(self, run, refill):
        return bool(self.d_valid and run and not refill)

    def sync_decision(self):
        metric = [self.last_metric] + self.word_metric + [self.next_metric[0]]
        for k in range(3):
            if (self.word_hit[k] and metric[k + 1] > metric[k]
                    and metric[k + 1] >= metric[k + 2] and k >= self.hold_count):
                return 1, k, SYNC_LEN - 3 + k
        return 0, 0, max(self.hold_count - 3, 0)

    def step(self, reset, run, refill, refill_last, adc_pins, regs, freq_write,
             cfg_ack, tile_outputs, run_next=1):
        """regs holds this reader's register fields. freq_write is None or the
        24-bit value written to FREQ at this edge. cfg_ack is None or the
        (addr, data) of the register file's write performed on the cfg port at
        this edge. run_next is the actuator's run_tile flag, which is already
        0 on the last active edge before a stop."""
        taps = self.taps
        output_en = run and not refill and not reset
        found, index, hold_next = self.sync_decision()
        lms_write = self.lms_write(run, refill)
        ack_coef = cfg_ack[0] if (cfg_ack is not None and cfg_ack[0] < 16) else -1

        # free-running registers
        master = list(self.master)
        dprev = list(self.dprev)
        if reset:
            next_freq = 0
            master = [256] + [0] * (taps - 1)
            dprev = [0] * taps
            cfg = (0, 0, 0)
        else:
            if freq_write is not None:
                next_freq = freq_write
            elif run:
                next_freq = (self.freq - self.intg) & MASK24
            else:
                next_freq = self.freq
            if lms_write:
                tap = self.d_tap
                new_coef = sat(self.master[tap] - self.delta, 10)
                master[tap] = new_coef
                dprev[tap] = self.delta
                cfg = (1, tap, new_coef & 0x3FF)
            elif cfg_ack is not None:
                cfg = (1, cfg_ack[0], cfg_ack[1])
                if ack_coef >= 0:
                    master[ack_coef] = sext(cfg_ack[1], 10)
                    dprev[ack_coef] = 0
            else:
                cfg = (0, 0, 0)
        next_restart = 1 if (run and refill_last and not reset) else 0
        next_det_valid = 1 if output_en else 0
        next_det_sync = 1 if (output_en and found) else 0
        next_det_sync_phase = index if (output_en and found) else 0

        # gated registers, clock open during reset
        gated = None
        if not reset and run:
            gated = self.gated_next(refill, adc_pins, regs, ack_coef, tile_outputs,
                                    hold_next, run_next)

        # commit
        self.freq = next_freq
        self.master = master
        self.dprev = dprev
        self.cfg_we, self.cfg_addr, self.cfg_data = cfg
        self.lms_restart = next_restart
        self.det_valid = next_det_valid
        self.det_sync = next_det_sync
        self.det_sync_phase = next_det_sync_phase
        if reset:
            self.reset_gated()
        elif gated is not None:
            for name, value in gated.items():
                setattr(self, name, value)

    def gated_next(self, refill, adc_pins, regs, ack_coef, tile_outputs, hold_next,
                   run_next=1):
        taps = self.taps
        error_sum = tile_outputs[0][3] + tile_outputs[1][3] + tile_outputs[2][3]
        gain_sum = tile_outputs[0][4] + tile_outputs[1][4] + tile_outputs[2][4]
        result = {}

        # timing loop. The terms load 0 on the last active edge before a stop
        # and through the refill, so they are 0 while the refill counter is not.
        if regs["loop_en"] and run_next and not refill:
            result["prop"] = (error_sum << regs["kp_shift"]) & MASK24
            result["intg"] = (error_sum << regs["ki_shift"]) & MASK24
        else:
            result["prop"] = 0
            result["intg"] = 0
        acc = (self.acc_loop + self.freq - self.prop) & MASK24
        result["acc_loop"] = acc
        result["acc_fanout"] = acc
        result["pi_coarse"] = self.acc_fanout >> 17
        result["history"] = [self.pi_coarse] + self.history[:-1]

        # gain loop
        if regs["gain_en"] and run_next and not refill:
            result["gterm"] = gain_sum << regs["kg_shift"]
        else:
            result["gterm"] = 0
        gint = self.gint - self.gterm
        result["gint"] = 0 if gint < 0 else min(gint, (1 << 18) - 1)
        result["vga_code"] = self.gint >> 10

        # LMS update pipeline
        first = tile_outputs[0]
        in_valid = 1 if (first[7] and regs["lms_en"] and not refill) else 0
        if first[8] == ack_coef:
            in_valid = 0
        result["in_valid"] = in_valid
        result["in_tap"] = first[8]
        result["in_sum"] = (sext(tile_outputs[0][9], 16) + sext(tile_outputs[1][9], 16)
                            + sext(tile_outputs[2][9], 16))
        d_valid = self.in_valid
        if self.in_tap == ack_coef:
            d_valid = 0
        result["d_valid"] = d_valid
        result["d_tap"] = self.in_tap
        if self.in_tap < taps:
            previous = self.dprev[self.in_tap]
        else:
            previous = 0
        result["delta"] = sat((self.in_sum >> regs["step_shift"])
                              - (previous >> regs["comp_shift"]), 19)

        # detector data and sync window
        result["adc_port"] = list(adc_pins)
        result["adc_relay"] = self.adc_port
        result["det_pipe"] = [[t[2] for t in tile_outputs]] + self.det_pipe[:5]
        result["last_metric"] = self.word_metric[2]
        result["word_metric"] = self.next_metric
        result["word_hit"] = self.next_hit
        result["next_metric"] = [t[6] for t in tile_outputs]
        result["next_hit"] = [t[5] for t in tile_outputs]
        # no sample chosen in the refill, or before the stop, holds off a
        # sample of a valid word
        result["hold_count"] = 0 if refill else hold_next
        return result

    def det_data(self):
        return self.det_pipe[5]


READER_WORDS = ("TLOOP", "GLOOP", "LMS", "SLICER", "SYNC_PATTERN",
                "SYNC_THRESHOLD", "PHASE", "FREQ", "GAIN")
TILE_SETTING_ADDR = {"LMS": 19, "SLICER": 16, "SYNC_PATTERN": 17, "SYNC_THRESHOLD": 18}


def reader_reset_fields():
    return {"loop_en": 0, "kp_shift": 8, "ki_shift": 2, "pi_delay": 0,
            "gain_en": 0, "kg_shift": 2,
            "lms_en": 0, "step_shift": 12, "comp_shift": 4, "batch_code": 0,
            "threshold": 16, "level": 64, "pattern": 0xE9B3, "sync_threshold": 1500}


def decode(addr, taps):
    """Returns (kind, reader, index): kind is 'global', 'reader', 'coef' or None."""
    word = (addr >> 2) & 0x3FF
    if word < 4:
        return ("global", 0, word)
    space = addr >> 8
    if 1 <= space <= 4:
        offset = (addr & 0xFF) >> 2
        if offset < len(READER_WORDS):
            return ("reader", space - 1, offset)
        if 0x20 <= offset < 0x20 + taps:
            return ("coef", space - 1, offset - 0x20)
    return (None, 0, 0)


class RegFile:
    def __init__(self, taps=12):
        self.taps = taps
        self.wr_ack = 0
        self.rd_ack = 0
        self.wr_error = 0
        self.rd_data = 0
        self.rd_error = 0
        self.reset_registers()

    def reset_registers(self):
        self.act = 3
        self.scratch = 0
        self.fields = [reader_reset_fields() for _ in range(4)]

    def reader_word(self, reader_index, word, readers):
        f = self.fields[reader_index]
        reader = readers[reader_index]
        name = READER_WORDS[word]
        if name == "TLOOP":
            return f["loop_en"] | f["kp_shift"] << 4 | f["ki_shift"] << 8 | f["pi_delay"] << 12
        if name == "GLOOP":
            return f["gain_en"] | f["kg_shift"] << 4
        if name == "LMS":
            return (f["lms_en"] | f["step_shift"] << 4 | f["comp_shift"] << 8
                    | f["batch_code"] << 12)
        if name == "SLICER":
            return f["threshold"] | f["level"] << 8
        if name == "SYNC_PATTERN":
            return f["pattern"]
        if name == "SYNC_THRESHOLD":
            return f["sync_threshold"]
        if name == "PHASE":
            return reader.acc_loop
        if name == "FREQ":
            return reader.freq
        return reader.gint

    def read_value(self, addr, readers, refill):
        kind, reader_index, index = decode(addr, self.taps)
        if kind == "global":
            if index == 0:
                return ID_VALUE
            if index == 1:
                return self.act
            if index == 2:
                return (1 if refill[0] else 0) | (2 if refill[1] else 0)
            return self.scratch
        if kind == "reader":
            return self.reader_word(reader_index, index, readers)
        if kind == "coef":
            return readers[reader_index].master[index] & 0x3FF
        return 0

    def plan_write(self, addr, data, strobes, readers, refill):
        """Works out what a pending write does. Returns a dict with 'mapped',
        'reader' (tile setting target or None), 'cfg' (addr, data) and 'merged'."""
        mask = 0
        for b in range(4):
            if (strobes >> b) & 1:
                mask |= 0xFF << (8 * b)
        kind, reader_index, index = decode(addr, self.taps)
        plan = {"kind": kind, "reader": reader_index, "index": index, "cfg": None}
        if kind is None:
            return plan
        old = self.read_value(addr, readers, refill)
        merged = (old & ~mask) | (data & mask)
        plan["merged"] = merged
        if kind == "coef":
            plan["cfg"] = (index, merged & 0x3FF)
        elif kind == "reader":
            name = READER_WORDS[index]
            if name == "SLICER":
                plan["cfg"] = (16, merged & 0x7F7F)
            elif name == "SYNC_PATTERN":
                plan["cfg"] = (17, merged & 0xFFFF)
            elif name == "SYNC_THRESHOLD":
                plan["cfg"] = (18, merged & 0xFFF)
            elif name == "LMS":
                plan["cfg"] = (19, (merged >> 12) & 7)
        return plan

    def apply_write(self, plan):
        kind = plan["kind"]
        merged = plan.get("merged", 0)
        if kind == "global":
            if plan["index"] == 1:
                self.act = merged & 3
            elif plan["index"] == 3:
                self.scratch = merged & 0xFFFFFFFF
        elif kind == "reader":
            f = self.fields[plan["reader"]]
            name = READER_WORDS[plan["index"]]
            if name == "TLOOP":
                f["loop_en"] = merged & 1
                f["kp_shift"] = (merged >> 4) & 15
                f["ki_shift"] = (merged >> 8) & 15
                f["pi_delay"] = (merged >> 12) & 7
            elif name == "GLOOP":
                f["gain_en"] = merged & 1
                f["kg_shift"] = (merged >> 4) & 7
            elif name == "LMS":
                f["lms_en"] = merged & 1
                f["step_shift"] = (merged >> 4) & 15
                f["comp_shift"] = (merged >> 8) & 15
                f["batch_code"] = min((merged >> 12) & 7, 5)
            elif name == "SLICER":
                f["threshold"] = merged & 0x7F
                f["level"] = (merged >> 8) & 0x7F
            elif name == "SYNC_PATTERN":
                f["pattern"] = merged & 0xFFFF
            elif name == "SYNC_THRESHOLD":
                f["sync_threshold"] = merged & 0xFFF


class AxiSlave:
    def __init__(self):
        self.axi_rst_q = 1
        self.core_rst = 1
        self.idle()

    def idle(self):
        self.aw_held = 0
        self.awaddr = 0
        self.w_held = 0
        self.wdata = 0
        self.wstrb = 0
        self.wr_busy = 0
        self.wr_req = 0
        self.bvalid = 0
        self.bresp = 0
        self.ar_held = 0
        self.araddr = 0
        self.rd_busy = 0
        self.rd_req = 0
        self.rvalid = 0
        self.rresp = 0
        self.rdata = 0

    def accept(self):
        return not self.axi_rst_q and not self.core_rst

    def awready(self):
        return int(self.accept() and not self.aw_held and not self.wr_busy and not self.bvalid)

    def wready(self):
        return int(self.accept() and not self.w_held and not self.wr_busy and not self.bvalid)

    def arready(self):
        return int(self.accept() and not self.ar_held and not self.rd_busy and not self.rvalid)

    def edge(self, stim, rst_n, wr_ack, wr_error, rd_ack, rd_data, rd_error):
        next_axi_rst = 0 if stim["aresetn"] else 1
        next_core_rst = 0 if rst_n else 1
        if self.axi_rst_q:
            self.idle()
            self.axi_rst_q = next_axi_rst
            self.core_rst = next_core_rst
            return

        core_rst = self.core_rst
        aw_hs = stim["awvalid"] and self.awready()
        w_hs = stim["wvalid"] and self.wready()
        ar_hs = stim["arvalid"] and self.arready()
        write_done = not core_rst and self.wr_busy and self.wr_req == wr_ack
        read_done = not core_rst and self.rd_busy and self.rd_req == rd_ack

        # A write with both halves waits for a read in flight, and a read
        # waits only for a write issued or being issued, so a lone AW or W
        # never holds a read back.
        write_whole = (self.aw_held or aw_hs) and (self.w_held or w_hs)
        write_issue = (not core_rst and not self.wr_busy and write_whole
                       and (not self.rd_busy or read_done))
        read_wanted = (self.ar_held and not self.rd_busy) or ar_hs
        read_issue = (not core_rst and read_wanted
                      and (not (self.wr_busy or write_issue) or write_done))

        # A core reset leaves a lone AW or W held, since AXI allows no
        # response before both handshakes.
        write_abort = core_rst and (self.wr_busy or (self.aw_held and self.w_held))
        read_abort = core_rst and (self.ar_held or self.rd_busy)

        # write channel
        if write_abort or write_done:
            aw_held, w_held, wr_busy = 0, 0, 0
        else:
            aw_held = 1 if aw_hs else self.aw_held
            w_held = 1 if w_hs else self.w_held
            wr_busy = 1 if write_issue else self.wr_busy
        if aw_hs:
            self.awaddr = stim["awaddr"]
        if w_hs:
            self.wdata = stim["wdata"]
            self.wstrb = stim["wstrb"]
        if core_rst:
            self.wr_req = 0
        elif write_issue:
            self.wr_req ^= 1
        if write_abort:
            self.bvalid = 1
            self.bresp = SLVERR
        elif write_done:
            self.bvalid = 1
            self.bresp = SLVERR if wr_error else OKAY
        elif stim["bready"]:
            self.bvalid = 0
        self.aw_held, self.w_held, self.wr_busy = aw_held, w_held, wr_busy

        # read channel
        if core_rst or read_done:
            ar_held, rd_busy = 0, 0
        else:
            ar_held = 1 if ar_hs else self.ar_held
            rd_busy = 1 if read_issue else self.rd_busy
        if ar_hs:
            self.araddr = stim["araddr"]
        if core_rst:
            self.rd_req = 0
        elif read_issue:
            self.rd_req ^= 1
        if read_abort:
            self.rvalid = 1
            self.rresp = SLVERR
            self.rdata = 0
        elif read_done:
            self.rvalid = 1
            self.rresp = SLVERR if rd_error else OKAY
            self.rdata = rd_data
        elif stim["rready"]:
            self.rvalid = 0
        self.ar_held, self.rd_busy = ar_held, rd_busy

        # The responses clear on the first edge that samples the AXI reset,
        # one edge before axi_rst_q holds the interface idle.
        if not stim["aresetn"]:
            self.bvalid = 0
            self.rvalid = 0

        self.axi_rst_q = next_axi_rst
        self.core_rst = next_core_rst


class RdcTop:
    def __init__(self, taps=12):
        self.taps = taps
        self.cycle = 0
        self.reset_q1 = 1
        self.reset_q2 = 1
        self.run_tile = [1, 1]
        self.run_top = [1, 1]
        self.refill = [REFILL_CYCLES, REFILL_CYCLES]
        self.regfile = RegFile(taps)
        self.axi = AxiSlave()
        self.request = self.slave_request()
        self.readers = [Reader(taps) for _ in range(4)]
        self.tiles = [[Tile(p, taps) for p in range(3)] for _ in range(4)]
        self.tile_inputs = None

    def slave_request(self):
        axi = self.axi
        return (axi.wr_req, axi.rd_req, axi.awaddr, axi.wdata, axi.wstrb, axi.araddr,
                axi.axi_rst_q)

    # ports

    def outputs(self):
        axi = self.axi
        out = {
            "det_data": [list(r.det_data()) for r in self.readers],
            "det_valid": [r.det_valid for r in self.readers],
            "det_sync": [r.det_sync for r in self.readers],
            "det_sync_phase": [r.det_sync_phase for r in self.readers],
            "vga_code": [r.vga_code for r in self.readers],
            "pi_coarse": [r.pi_coarse for r in self.readers],
            "awready": axi.awready(),
            "wready": axi.wready(),
            "bvalid": axi.bvalid,
            "bresp": axi.bresp,
            "arready": axi.arready(),
            "rvalid": axi.rvalid,
            "rresp": axi.rresp,
            "rdata": axi.rdata,
        }
        return out

    def tile_port_inputs(self, reader_index, phase):
        """Inputs at the ports of one tile in the current cycle."""
        reader = self.readers[reader_index]
        actuator = reader_index // 2
        tiles = self.tiles[reader_index]
        pd = self.regfile.fields[reader_index]["pi_delay"]
        return (0 if self.reset_q2 else 1, self.run_tile[actuator], list(reader.adc_relay),
                reader.phase_mu(pd), tiles[(phase + 1) % 3].interp_out,
                tiles[(phase + 2) % 3].interp_out, tiles[(phase + 1) % 3].eq_out,
                tiles[(phase + 2) % 3].eq_out, reader.lms_restart,
                reader.cfg_we, reader.cfg_addr, reader.cfg_data)

    # one clk edge

    def step(self, stim):
        reset_active = self.reset_q2
        regfile = self.regfile
        axi = self.axi
        readers = self.readers
        axi_edge = (self.cycle + 1) % 2 == 0
        refill = [self.refill[a] != 0 for a in range(2)]

        # wires from the current registers
        tile_inputs = [[self.tile_port_inputs(r, p) for p in range(3)] for r in range(4)]
        tile_outputs = [[t.outputs() for t in row] for row in self.tiles]
        lms_write = [readers[r].lms_write(self.run_top[r // 2], refill[r // 2])
                     for r in range(4)]
        fields_now = [dict(f) for f in regfile.fields]
        act_now = regfile.act
        request_now = self.request
        slave_now = self.slave_request()
        regfile_now = (regfile.wr_ack, regfile.wr_error, regfile.rd_ack, regfile.rd_data,
                       regfile.rd_error)

        # register file
        freq_write = [None] * 4
        cfg_ack = [None] * 4
        self.write_done = None
        if reset_active:
            regfile.reset_registers()
            regfile.wr_ack = 0
            regfile.rd_ack = 0
            regfile.wr_error = 0
            regfile.rd_data = 0
            regfile.rd_error = 0
        else:
            wr_req, rd_req, awaddr, wdata, wstrb, araddr, axi_rst = request_now
            write_pending = wr_req != regfile.wr_ack and not axi_rst
            read_pending = rd_req != regfile.rd_ack and not axi_rst
            if read_pending:
                value = regfile.read_value(araddr, readers, refill)
                kind = decode(araddr, self.taps)[0]
                regfile.rd_data = value if kind else 0
                regfile.rd_error = 0 if kind else 1
            if write_pending:
                plan = regfile.plan_write(awaddr, wdata, wstrb, readers, refill)
                done = True
                target = plan["reader"]
                if plan["cfg"] is not None and lms_write[target]:
                    done = False
                if done:
                    self.write_done = plan
                    regfile.apply_write(plan)
                    regfile.wr_error = 0 if plan["kind"] else 1
                    if plan["cfg"] is not None:
                        cfg_ack[target] = plan["cfg"]
                    if plan["kind"] == "reader" and READER_WORDS[plan["index"]] == "FREQ":
                        freq_write[target] = plan["merged"] & MASK24
            if axi_rst:
                regfile.wr_ack = 0
                regfile.rd_ack = 0
            else:
                if write_pending and self.write_done is not None:
                    regfile.wr_ack ^= 1
                if read_pending:
                    regfile.rd_ack ^= 1

        # AXI interface on axi_clk
        if axi_edge:
            axi.edge(stim, stim["rst_n"], *regfile_now)

        # request register, no reset of its own
        self.request = slave_now

        # readers
        for r in range(4):
            a = r // 2
            readers[r].step(reset_active, self.run_top[a], refill[a],
                            self.refill[a] == 1, stim["adc"][r], fields_now[r],
                            freq_write[r], cfg_ack[r], tile_outputs[r],
                            run_next=self.run_tile[a])

        # tiles
        for r in range(4):
            for p in range(3):
                self.tiles[r][p].step(*tile_inputs[r][p])
        self.tile_inputs = tile_inputs

        # actuator control
        for a in range(2):
            if reset_active or not self.run_top[a]:
                self.refill[a] = REFILL_CYCLES
            elif self.refill[a]:
                self.refill[a] -= 1
            self.run_top[a] = self.run_tile[a]
            self.run_tile[a] = (act_now >> a) & 1

        # reset pipeline
        self.reset_q2 = self.reset_q1
        self.reset_q1 = 0 if stim["rst_n"] else 1
        self.cycle += 1
