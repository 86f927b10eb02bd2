#!/usr/bin/env python3
"""Gadulka-FTE reference model"""

import argparse
import sys

PACKET_CONFIG = 1
PACKET_FRAME_START = 2
PACKET_KEYPOINT = 3
PACKET_TRACK = 4
PACKET_WINDOW = 5
PACKET_FRAME_END = 6
PACKET_BEATS = {1: 1, 2: 1, 3: 5, 4: 5, 5: 121, 6: 1}

MAX_TRACKS = 256
MAX_KEYPOINTS = 512
NO_DISTANCE = 511

STATUS_TRACKED = 0
STATUS_RESCUED = 1
STATUS_LOST = 2

LEVELS = (2, 1, 0)
WINDOW_SIZE = {2: 12, 1: 14, 0: 20}
PATCH_ORIGIN = {2: 2, 1: 3, 0: 6}
TEMPLATE_SIZE = 8

# window record regions in stream order: (kind, level, pixels a side)
REGIONS = (("template", 2, 8), ("window", 2, 12),
           ("template", 1, 8), ("window", 1, 14),
           ("template", 0, 8), ("window", 0, 20))
RECORD_BEATS = 120


class Undefined(Exception):
    """A result depends on memory contents that the stream left undefined."""


class Config:
    FIELDS = ("max_iter", "eps", "sad", "radius", "max_dist", "ratio")

    def __init__(self, max_iter=5, eps=1, sad=255, radius=32, max_dist=64, ratio=12):
        self.max_iter = max_iter & 0x7
        self.eps = eps & 0xF
        self.sad = sad & 0xFF
        self.radius = radius & 0xFF
        self.max_dist = max_dist & 0x1FF
        self.ratio = ratio & 0xF

    @classmethod
    def from_header(cls, word):
        return cls(max_iter=word & 0x7,
                   eps=(word >> 4) & 0xF,
                   sad=(word >> 8) & 0xFF,
                   radius=(word >> 16) & 0xFF,
                   max_dist=(word >> 24) & 0x1FF,
                   ratio=(word >> 36) & 0xF)

    def header(self):
        return ((PACKET_CONFIG << 60) | self.max_iter | (self.eps << 4) | (self.sad << 8)
                | (self.radius << 16) | (self.max_dist << 24) | (self.ratio << 36))

    def iterations(self):
        return self.max_iter if 1 <= self.max_iter <= 5 else 5

    def copy(self):
        return Config(**{name: getattr(self, name) for name in self.FIELDS})

    def __repr__(self):
        return "Config(" + ", ".join("%s=%d" % (n, getattr(self, n)) for n in self.FIELDS) + ")"


# Window record packing

def region_tiles(size):
    return (size + 1) // 2


def decode_record(payload):
    """Return {level: (template, window)} from the 120 payload words, images as rows of pixels."""
    if len(payload) != RECORD_BEATS:
        raise ValueError("window record needs %d beats" % RECORD_BEATS)
    levels = {}
    position = 0
    for kind, level, size in REGIONS:
        tiles = region_tiles(size)
        beats_per_row = (tiles + 1) // 2
        image = [[0] * size for _ in range(size)]
        for ty in range(tiles):
            for beat in range(beats_per_row):
                word = payload[position]
                position += 1
                for half in range(2):
                    tx = 2 * beat + half
                    if tx >= tiles:
                        continue
                    tile = (word >> (32 * half)) & 0xFFFFFFFF
                    image[2 * ty][2 * tx] = tile & 0xFF
                    image[2 * ty][2 * tx + 1] = (tile >> 8) & 0xFF
                    image[2 * ty + 1][2 * tx] = (tile >> 16) & 0xFF
                    image[2 * ty + 1][2 * tx + 1] = (tile >> 24) & 0xFF
        levels.setdefault(level, {})[kind] = image
    return {level: (parts["template"], parts["window"]) for level, parts in levels.items()}


def encode_record(levels, filler=None):
    """Pack {level: (template, window)} into 120 payload words.

    filler(n) gives the ignored upper half of the last beat of an odd tile row.
    """
    payload = []
    for kind, level, size in REGIONS:
        image = levels[level][0 if kind == "template" else 1]
        tiles = region_tiles(size)
        beats_per_row = (tiles + 1) // 2
        for ty in range(tiles):
            for beat in range(beats_per_row):
                word = 0
                for half in range(2):
                    tx = 2 * beat + half
                    if tx >= tiles:
                        word |= (filler(len(payload)) if filler else 0) << 32
                        continue
                    tile = (image[2 * ty][2 * tx]
                            | image[2 * ty][2 * tx + 1] << 8
                            | image[2 * ty + 1][2 * tx] << 16
                            | image[2 * ty + 1][2 * tx + 1] << 24)
                    word |= tile << (32 * half)
                payload.append(word)
    return payload


# LK unit

class LkResult:
    def __init__(self):
        self.lost = False
        self.reason = None          # "det", "window" or "sad"
        self.level = None           # level at which the track was lost
        self.iterations = {}        # level -> iterations run (a window exit counts)
        self.displacement = {}      # level -> (dx, dy) at the end of the level
        self.residual = None        # last residual on level 0
        self.updates = []           # (level, ux, uy, nx, ny, det_scaled, unclamped ux, uy) for checks
        self.x = 0
        self.y = 0


def bitlength(value):
    return value.bit_length()


def level_setup(template):
    gx = [[0] * 8 for _ in range(8)]
    gy = [[0] * 8 for _ in range(8)]
    for j in range(8):
        for i in range(8):
            gx[j][i] = template[j][min(i + 1, 7)] - template[j][max(i - 1, 0)]
            gy[j][i] = template[min(j + 1, 7)][i] - template[max(j - 1, 0)][i]
    hxx = sum(gx[j][i] * gx[j][i] for j in range(8) for i in range(8))
    hyy = sum(gy[j][i] * gy[j][i] for j in range(8) for i in range(8))
    hxy = sum(gx[j][i] * gy[j][i] for j in range(8) for i in range(8))
    k = max(0, bitlength(max(hxx, hyy)) - 11)
    a = hxx >> k
    c = hyy >> k
    b = hxy >> k
    det = a * c - b * b
    setup = {"gx": gx, "gy": gy, "hxx": hxx, "hyy": hyy, "hxy": hxy,
             "k": k, "a": a, "b": b, "c": c, "det": det}
    if det <= 0:
        return setup, False
    s = bitlength(det)
    setup["s"] = s
    setup["r"] = (1 << (s + 15)) // det
    return setup, True


def lk_iteration(setup, template, window, level, dx, dy):
    """Return (ux, uy, residual, detail) or None when the patch has left its window."""
    size = WINDOW_SIZE[level]
    origin = PATCH_ORIGIN[level]
    ix = origin + (dx >> 4)
    iy = origin + (dy >> 4)
    if ix < 0 or iy < 0 or ix > size - 9 or iy > size - 9:
        return None
    fx = dx & 15
    fy = dy & 15
    w00 = (16 - fx) * (16 - fy)
    w10 = fx * (16 - fy)
    w01 = (16 - fx) * fy
    w11 = fx * fy
    gx = setup["gx"]
    gy = setup["gy"]
    bx = 0
    by = 0
    residual = 0
    for j in range(8):
        row0 = window[iy + j]
        row1 = window[iy + j + 1]
        for i in range(8):
            value = (w00 * row0[ix + i] + w10 * row0[ix + i + 1]
                     + w01 * row1[ix + i] + w11 * row1[ix + i + 1])
            error = ((value + 8) >> 4) - 16 * template[j][i]
            bx += gx[j][i] * error
            by += gy[j][i] * error
            residual += abs(error)
    a = setup["a"]
    b = setup["b"]
    c = setup["c"]
    nx = c * bx - b * by
    ny = a * by - b * bx
    h = setup["s"] + 14 + setup["k"]
    rounding = 1 << (h - 1)
    ux_raw = (nx * setup["r"] + rounding) >> h
    uy_raw = (ny * setup["r"] + rounding) >> h
    ux = max(-32, min(32, ux_raw))
    uy = max(-32, min(32, uy_raw))
    detail = {"bx": bx, "by": by, "ux_raw": ux_raw, "uy_raw": uy_raw}
    return ux, uy, residual, detail


def lk_track(record, px, py, config):
    """Track one feature through levels 2, 1 and 0. record is {level: (template, window)}."""
    result = LkResult()
    dx = 0
    dy = 0
    residual = None
    for level in LEVELS:
        template, window = record[level]
        setup, usable = level_setup(template)
        result.iterations[level] = 0
        if not usable:
            result.lost = True
            result.reason = "det"
            result.level = level
            break
        for _ in range(config.iterations()):
            step = lk_iteration(setup, template, window, level, dx, dy)
            result.iterations[level] += 1
            if step is None:
                result.lost = True
                result.reason = "window"
                result.level = level
                break
            ux, uy, residual, detail = step
            result.updates.append((level, dx, dy, ux, uy, setup, detail))
            dx -= ux
            dy -= uy
            if abs(ux) <= config.eps and abs(uy) <= config.eps:
                break
        if result.lost:
            break
        result.displacement[level] = (dx, dy)
        if level > 0:
            dx = 2 * dx
            dy = 2 * dy
    if not result.lost:
        result.residual = residual
        if residual > 256 * config.sad:
            result.lost = True
            result.reason = "sad"
            result.level = 0
    if result.lost:
        result.x = (16 * px) & 0xFFFF
        result.y = (16 * py) & 0xFFFF
    else:
        result.x = (16 * px + dx) & 0xFFFF
        result.y = (16 * py + dy) & 0xFFFF
    return result


# Rescue unit

class RescueResult:
    def __init__(self):
        self.rescued = False
        self.best = NO_DISTANCE
        self.second = NO_DISTANCE
        self.index = 0
        self.candidates = 0
        self.distances = []         # (index, distance) of every candidate, for checks


def popcount(value):
    return bin(value).count("1")


def rescue(descriptor, px, py, keypoints, count, config):
    """keypoints maps an index to (x, y, descriptor), or to None where the memory is undefined."""
    result = RescueResult()
    best_index = None
    for index in range(count):
        entry = keypoints.get(index)
        if entry is None:
            raise Undefined("keypoint %d is read but was never loaded whole" % index)
        kx, ky, kdesc = entry
        if abs(kx - px) > config.radius or abs(ky - py) > config.radius:
            continue
        result.candidates += 1
        distance = popcount(descriptor ^ kdesc)
        result.distances.append((index, distance))
        if distance < result.best:
            result.second = result.best
            result.best = distance
            best_index = index
        elif distance < result.second:
            result.second = distance
    if best_index is not None:
        result.index = best_index
    result.rescued = result.best <= config.max_dist and 16 * result.best < config.ratio * result.second
    return result


# Result formats

def result_word(status, track, index, distance, x, y):
    return (status | (track & 0xFF) << 2 | (index & 0x1FF) << 10 | (distance & 0x1FF) << 19
            | (x & 0xFFFF) << 32 | (y & 0xFFFF) << 48)


def trailer_word(frame_id, count, errors):
    return (frame_id & 0xFFFF) | (count & 0x1FF) << 16 | (min(errors, 255) & 0xFF) << 25


# Stream engine

class Frame:
    def __init__(self, frame_id, tracks, keypoints, config, start_beat):
        self.frame_id = frame_id
        self.tracks = tracks
        self.keypoints = keypoints
        self.config = config
        self.start_beat = start_beat
        self.errors = 0
        self.loading = True
        self.next_window = 0
        self.records = {}
        self.error_log = []
        self.outcomes = []


class Engine:
    """Consumes input beats in order and produces the result beats."""

    def __init__(self):
        self.keypoint_table = {}
        self.track_table = {}
        self.results = []
        self.frames = []
        self.reset()

    def reset(self):
        """Core reset: control state and configuration cleared, memory tables kept."""
        self.shadow = Config()
        self.frame = None
        self.packet = None
        self.discard = False
        self.beat_index = 0

    def error(self, text):
        if self.frame is not None:
            self.frame.errors += 1
            self.frame.error_log.append((self.beat_index, text))

    def feed(self, last, data):
        if self.discard:
            if last:
                self.discard = False
        elif self.packet is None:
            kind = (data >> 60) & 0xF
            if kind not in PACKET_BEATS:
                self.error("unknown packet type %d" % kind)
                if not last:
                    self.discard = True
            else:
                self.packet = {"kind": kind, "beats": [data], "start": self.beat_index}
                self.step_packet(last)
        else:
            self.packet["beats"].append(data)
            self.step_packet(last)
        self.beat_index += 1

    def step_packet(self, last):
        packet = self.packet
        length = PACKET_BEATS[packet["kind"]]
        received = len(packet["beats"])
        if received < length:
            if last:
                self.packet = None
                self.cut(packet)
            return
        self.packet = None
        if not last:
            self.discard = True
        self.accept(packet, missing_last=not last)

    def cut(self, packet):
        kind = packet["kind"]
        header = packet["beats"][0]
        if kind == PACKET_WINDOW and self.frame is not None:
            self.frame.loading = False
        frame = self.frame
        if frame is None:
            return
        if kind == PACKET_KEYPOINT and frame.loading:
            index = header & 0xFFFF
            if index < frame.keypoints:
                self.keypoint_table[index] = None
        if kind == PACKET_TRACK and frame.loading:
            track = header & 0xFFFF
            if track < frame.tracks:
                self.track_table[track] = None
        self.error("cut %s packet at beat %d" % (packet_name(kind), len(packet["beats"])))

    def accept(self, packet, missing_last):
        kind = packet["kind"]
        header = packet["beats"][0]
        frame = self.frame
        counted = False
        if kind == PACKET_CONFIG:
            self.shadow = Config.from_header(header)
        elif kind == PACKET_FRAME_START:
            if frame is not None:
                self.error("FRAME_START inside an open frame")
                counted = True
            else:
                self.open_frame(header, packet["start"])
        elif frame is None:
            pass
        elif kind == PACKET_KEYPOINT:
            index = header & 0xFFFF
            if not frame.loading:
                self.error("KEYPOINT %d after the first WINDOW" % index)
                counted = True
            elif index >= frame.keypoints:
                self.error("KEYPOINT index %d at or above K" % index)
                counted = True
            else:
                self.keypoint_table[index] = ((header >> 16) & 0xFFF, (header >> 32) & 0xFFF,
                                              join_descriptor(packet["beats"][1:]))
        elif kind == PACKET_TRACK:
            track = header & 0xFFFF
            if not frame.loading:
                self.error("TRACK %d after the first WINDOW" % track)
                counted = True
            elif track >= frame.tracks:
                self.error("TRACK id %d at or above N" % track)
                counted = True
            else:
                self.track_table[track] = ((header >> 16) & 0xFFF, (header >> 32) & 0xFFF,
                                           join_descriptor(packet["beats"][1:]))
        elif kind == PACKET_WINDOW:
            track = header & 0xFFFF
            frame.loading = False
            if track != frame.next_window or track >= frame.tracks:
                self.error("WINDOW %d while %d is expected" % (track, frame.next_window))
                counted = True
            else:
                frame.records[track] = packet["beats"][1:]
                frame.next_window += 1
        elif kind == PACKET_FRAME_END:
            if missing_last:
                self.error("no tlast on FRAME_END")
            self.close_frame()
            return
        if missing_last and not counted:
            self.error("no tlast on the last beat of a %s packet" % packet_name(kind))

    def open_frame(self, header, start):
        frame_id = header & 0xFFFF
        tracks = (header >> 16) & 0xFFFF
        keypoints = (header >> 32) & 0xFFFF
        clamped = False
        if tracks > MAX_TRACKS:
            tracks = MAX_TRACKS
            clamped = True
        if keypoints > MAX_KEYPOINTS:
            keypoints = MAX_KEYPOINTS
            clamped = True
        self.frame = Frame(frame_id, tracks, keypoints, self.shadow.copy(), start)
        if clamped:
            self.error("track or keypoint count clamped")

    def close_frame(self):
        frame = self.frame
        self.frame = None
        self.frames.append(frame)
        frame.keypoint_view = dict(self.keypoint_table)
        config = frame.config
        for track in range(frame.tracks):
            entry = self.track_table.get(track)
            if entry is None:
                raise Undefined("frame %d track %d has no complete TRACK entry" % (frame.frame_id, track))
            px, py, descriptor = entry
            outcome = {"track": track, "px": px, "py": py}
            if track in frame.records:
                lk = lk_track(decode_record(frame.records[track]), px, py, config)
            else:
                lk = None
            outcome["lk"] = lk
            if lk is not None and not lk.lost:
                status, index, distance, x, y = STATUS_TRACKED, 0, 0, lk.x, lk.y
            else:
                found = rescue(descriptor, px, py, self.keypoint_table, frame.keypoints, config)
                outcome["rescue"] = found
                if found.rescued:
                    kx, ky, _ = self.keypoint_table[found.index]
                    status, x, y = STATUS_RESCUED, 16 * kx, 16 * ky
                else:
                    status, x, y = STATUS_LOST, 16 * px, 16 * py
                index, distance = found.index, found.best
            outcome["status"] = status
            outcome["descriptor"] = descriptor
            frame.outcomes.append(outcome)
            self.results.append((0, result_word(status, track, index, distance, x, y)))
        self.results.append((1, trailer_word(frame.frame_id, frame.tracks, frame.errors)))


def packet_name(kind):
    return {1: "CONFIG", 2: "FRAME_START", 3: "KEYPOINT", 4: "TRACK",
            5: "WINDOW", 6: "FRAME_END"}.get(kind, "type %d" % kind)


def join_descriptor(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & 0xFFFFFFFFFFFFFFFF) << (64 * position)
    return value


def split_descriptor(value):
    return [(value >> (64 * position)) & 0xFFFFFFFFFFFFFFFF for position in range(4)]


def run(beats):
    engine = Engine()
    for last, data in beats:
        engine.feed(last, data)
    return engine


# Case files

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:1 + count]]
    if len(words) != count:
        raise ValueError("%s: header says %d lines, found %d" % (path, count, len(words)))
    return words


def beats_from_words(words):
    return [((word >> 64) & 1, word & 0xFFFFFFFFFFFFFFFF) for word in words]


def format_beat(last, data):
    return "%017x" % ((last & 1) << 64 | (data & 0xFFFFFFFFFFFFFFFF))


def describe(last, data):
    if last:
        return "trailer frame %d tracks %d errors %d" % (data & 0xFFFF, (data >> 16) & 0x1FF, (data >> 25) & 0xFF)
    status = ("tracked", "rescued", "lost", "status 3")[data & 3]
    return "track %3d %-7s keypoint %3d distance %3d x %5d y %5d" % (
        (data >> 2) & 0xFF, status, (data >> 10) & 0x1FF, (data >> 19) & 0x1FF,
        (data >> 32) & 0xFFFF, (data >> 48) & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case's input beats.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--expect", help="NAME.out.hex to compare against")
    parser.add_argument("--list", action="store_true", help="print every result beat")
    arguments = parser.parse_args()

    engine = run(beats_from_words(read_hex(arguments.input)))
    print("model: %d frames, %d result beats" % (len(engine.frames), len(engine.results)))
    if arguments.list:
        for last, data in engine.results:
            print(format_beat(last, data), describe(last, data))
    if arguments.expect:
        expected = beats_from_words(read_hex(arguments.expect))
        mismatches = 0
        for position in range(max(len(expected), len(engine.results))):
            want = expected[position] if position < len(expected) else None
            got = engine.results[position] if position < len(engine.results) else None
            if want != got:
                mismatches += 1
                if mismatches <= 10:
                    print("beat %d: expected %s, model %s" % (
                        position, want and format_beat(*want), got and format_beat(*got)))
        print("model: %d mismatches" % mismatches)
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
