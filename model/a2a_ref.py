#!/usr/bin/env python3
# ============================================================================
# a2a_ref.py : reference model of lane frames and matmul chunks
# ============================================================================

import argparse
import pathlib
import sys

HEADER = 0xC1
MARKER = 0xF0E1D2C3B4A59687
PORTS = 4


# ============================================================================
# Check codes
# ============================================================================

def crc16(word):
    crc = 0xFFFF
    for bit in range(127, 15, -1):
        feedback = ((crc >> 15) ^ (word >> bit)) & 1
        crc = ((crc << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return crc


def crc32(crc, word):
    for bit in range(127, -1, -1):
        feedback = ((crc >> 31) ^ (word >> bit)) & 1
        crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if feedback else 0)
    return crc


# ============================================================================
# Chunker
# ============================================================================

class Chunk:
    def __init__(self, port, limit):
        self.port = port
        self.limit = limit
        self.rows = []                  # (data, remote expert index)

    def counts(self):
        value = 0
        for _, expert in self.rows:
            value += 1 << (5 * expert)
        return value

    def experts(self):
        return sum(expert << (3 * row) for row, (_, expert) in enumerate(self.rows))


class Chunker:
    def __init__(self):
        self.rows_per_chunk = 16
        self.window_base = 0
        self.replay_timeout = 2048
        self.expert_map = [(e // 8, e % 8) for e in range(32)]
        self.open = [None] * PORTS
        self.closed = [[] for _ in range(PORTS)]

    def close(self, port):
        if self.open[port] is not None:
            self.closed[port].append(self.open[port])
            self.open[port] = None

    def row(self, expert, last, data):
        port, index = self.expert_map[expert]
        if self.open[port] is None:
            self.open[port] = Chunk(port, self.rows_per_chunk)
        chunk = self.open[port]
        chunk.rows.append((data, index))
        if len(chunk.rows) == chunk.limit:
            self.close(port)
        if last:
            for other in range(PORTS):
                self.close(other)

    def command(self, value):
        kind = value >> 60
        if kind == 1:
            self.window_base = value & 0xFFFFFC00
        elif kind == 2:
            rows = value & 0x1F
            if rows % 2 == 0 and 2 <= rows <= 16:
                self.rows_per_chunk = rows
        elif kind == 3:
            group = (value >> 40) & 3
            for i in range(8):
                entry = (value >> (5 * i)) & 0x1F
                self.expert_map[8 * group + i] = (entry >> 3, entry & 7)
        elif kind == 4:
            for port in range(PORTS):
                if (value >> port) & 1:
                    self.close(port)
        elif kind == 5:
            if (value & 0xFFFF) >= 256:
                self.replay_timeout = value & 0xFFFF


# ============================================================================
# Frames on the lanes
# ============================================================================

def header_word(seq, ack, credit, nack, rows, counts):
    word = (HEADER << 120) | (seq << 112) | (ack << 104) | (credit << 96)
    word |= (nack << 94) | (rows << 88) | (counts << 48)
    return word | crc16(word)


def data_words(chunk):
    padded = chunk.rows + [(0, 0)] * (len(chunk.rows) % 2)
    words = []
    for data, _ in padded:
        words += [(data >> (128 * j)) & ((1 << 128) - 1) for j in range(4)]
    return words


def frame(chunk, seq, ack, credit, nack):
    header = header_word(seq, ack, credit, nack, len(chunk.rows), chunk.counts())
    body = data_words(chunk)
    check = chunk.experts() << 80
    crc = 0xFFFFFFFF
    for word in [header] + body + [check]:
        crc = crc32(crc, word)
    return [("header", header)] + [("data", w) for w in body] + [("check", check | crc)]


# ============================================================================
# Directed case
# ============================================================================

class Random:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state ^= (self.state << 13) & 0xFFFFFFFFFFFFFFFF
        self.state ^= self.state >> 7
        self.state ^= (self.state << 17) & 0xFFFFFFFFFFFFFFFF
        return (self.state >> 16) & 0xFFFFFFFF

    def row(self):
        return sum(self.next() << (32 * i) for i in range(16))


def expert_command(group, entries):
    value = (3 << 60) | (group << 40)
    for i, (port, index) in enumerate(entries):
        value |= ((port << 3) | index) << (5 * i)
    return value


# Rows and commands: rows per chunk, a remapped group, closes, odd tails,
# an ignored chunk size and the last row of a dispatch.
def directed_trace():
    random = Random(0x0A2A)
    trace = []

    def rows(experts, last_at=None):
        for n, expert in enumerate(experts):
            trace.append(("row", expert, n == last_at, random.row()))

    rows([0, 9, 17, 25, 1, 10, 18, 26, 2, 3])
    trace.append(("command", (2 << 60) | 4))
    rows([11, 19, 20, 21, 22, 4, 27])
    trace.append(("command", expert_command(1, [(3, 7 - i) for i in range(8)])))
    rows([8, 9, 10, 24, 12, 13])
    trace.append(("command", (4 << 60) | 0b0101))
    trace.append(("command", (2 << 60) | 3))
    rows([5, 6, 28, 29, 30, 14, 15, 16], last_at=5)
    trace.append(("command", (2 << 60) | 6))
    trace.append(("command", (1 << 60) | 0x0004_8000))
    trace.append(("command", expert_command(3, [(1, i) for i in range(8)])))
    rows([31, 23, 7, 0, 1, 2, 3, 4, 17, 24, 25, 26, 18, 19, 27, 28, 29, 30, 25], last_at=18)
    return trace


def run_trace(trace):
    chunker = Chunker()
    for item in trace:
        if item[0] == "row":
            chunker.row(item[1], item[2], item[3])
        else:
            chunker.command(item[1])
    for port in range(PORTS):
        chunker.close(port)
    return chunker


# The peers send nothing back while these frames leave, so every header
# carries acknowledge 255, credit limit 7 (eight reserved slots) and count 0.
def lane_frames(chunker):
    frames = []
    for port in range(PORTS):
        for seq, chunk in enumerate(chunker.closed[port]):
            frames += [(port, kind, word) for kind, word in frame(chunk, seq, 0xFF, 0x07, 0)]
    return frames


# Each chunk is returned by its peer, so it arrives on the port it left on
def matmul_rows(chunker):
    rows = []
    for port in range(PORTS):
        for chunk in chunker.closed[port]:
            for index, (data, expert) in enumerate(chunk.rows):
                rows.append((port, len(chunk.rows), index, expert, chunk.counts(), data))
    return rows


# ============================================================================
# Case files
# ============================================================================

FRAME_KIND = {"header": 1, "data": 2, "check": 3}


def write_case(directory, command_line):
    trace = directed_trace()
    chunker = run_trace(trace)
    directory.mkdir(parents=True, exist_ok=True)
    banner = f"// generated by: {command_line}\n"

    with open(directory / "directed_trace.hex", "w") as out:
        out.write(banner)
        out.write("// kind 1 row, 2 command; last, expert, row or command\n")
        for item in trace:
            if item[0] == "row":
                value = (1 << 524) | (int(item[2]) << 520) | (item[1] << 512) | item[3]
            else:
                value = (2 << 524) | item[1]
            out.write(f"{value:0132x}\n")

    with open(directory / "directed_frames.hex", "w") as out:
        out.write(banner)
        out.write("// kind 1 header, 2 data, 3 check; port; link word\n")
        for port, kind, word in lane_frames(chunker):
            value = (FRAME_KIND[kind] << 132) | (port << 128) | word
            out.write(f"{value:034x}\n")

    with open(directory / "directed_mm.hex", "w") as out:
        out.write(banner)
        out.write("// kind 1; port, rows, row, expert, counts, data\n")
        for port, rows, index, expert, counts, data in matmul_rows(chunker):
            value = (1 << 604) | (port << 600) | (rows << 592) | (index << 584)
            value |= (expert << 576) | (counts << 512) | data
            out.write(f"{value:0152x}\n")

    return chunker


def main():
    parser = argparse.ArgumentParser(description="Osuna-A2A reference model")
    parser.add_argument("--out", default="tests/cases", help="folder of the case files")
    parser.add_argument("--show", action="store_true", help="list the chunks of the case")
    args = parser.parse_args()
    command_line = "python3 model/a2a_ref.py " + " ".join(sys.argv[1:])
    chunker = write_case(pathlib.Path(args.out), command_line.strip())
    if args.show:
        for port in range(PORTS):
            for seq, chunk in enumerate(chunker.closed[port]):
                experts = [expert for _, expert in chunk.rows]
                print(f"port {port} seq {seq}: {len(chunk.rows)} rows, experts {experts}")


if __name__ == "__main__":
    main()
