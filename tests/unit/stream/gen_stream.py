#!/usr/bin/env python3
"""Stream unit bench stimulus and expected results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import stream  # noqa: E402

FRAME = stream.FRAME_CYCLES
LENGTH = 2048
QUARTER = LENGTH // 4

# Scenario frames
CONFIG_FRAME = 2
ERROR_FRAME = 40
BURST_FRAME = 300
OVERFLOW_FRAME = 301
EMPTY_START = 3 * QUARTER * 2
EMPTY_END = EMPTY_START + LENGTH
REPEAT_FRAME = 1500
LENGTH_FRAME = 4500
NEW_LENGTH = 2052
LAST_FRAME = 3 * LENGTH + 2 * NEW_LENGTH // 4 + 60
READ_FRAMES = (LENGTH + 20, 2 * LENGTH + 3 * QUARTER + 20, LAST_FRAME - 20)
BAD_LOADER_FRAME = 100


def header(op, arg, chan=0):
    return (1, chan, 1, (op << 12) | (arg & 0xFFF))


def payload(data, chan=0):
    return (1, chan, 0, data & 0xFFFF)


def build(seed):
    rng = random.Random(seed)
    cycles = LAST_FRAME * FRAME
    words = [None] * cycles
    status = []

    # Place words and keep a queue of configuration words for free cycles
    def put(cycle, word):
        assert words[cycle] is None, cycle
        words[cycle] = word

    def vector(cycle, chan, count=16):
        for element in range(count):
            data = rng.randrange(1 << 16)
            put(cycle + element, (0, chan, 1 if element == 0 else 0, data))

    pending = []

    def config(frame, items):
        pending.append((frame * FRAME, list(items)))

    # Sample vectors, one per channel and frame, with gaps and errors
    for frame in range(LAST_FRAME):
        base = frame * FRAME
        if frame in (BURST_FRAME, OVERFLOW_FRAME):
            continue
        for chan in range(4):
            if chan == 2 and EMPTY_START <= frame < EMPTY_END:
                continue
            if chan == 1 and rng.random() < 0.1:
                continue
            if chan == 3 and frame % 97 == 5:
                # Restart the vector after 9 words, so the first is dropped as incomplete
                vector(base + 34 * chan, chan, 9)
                vector(base + 34 * chan + 9, chan)
                continue
            vector(base + 34 * chan, chan)

    # Back-to-back vectors on channel 0 outrun the two buffers
    for index in range(6):
        vector(BURST_FRAME * FRAME + 16 * index, 0)

    # Read requests in consecutive cycles overflow the egress FIFO
    base = OVERFLOW_FRAME * FRAME
    for index in range(24):
        put(base + index, header(stream.OP_READ_REG, index % 32))
    status.append((base + 10, 0x8000 | (1 << 10) | 0x01, 0x1234, 0x0007))
    status.append((base + 11, 0x8000 | (2 << 10) | 0x21, 0x0000, 0x0000))
    status.append((base + 90, 0x8000 | (3 << 10) | 0x11, 0x0800, 0x0003))

    # Configuration, then register reads
    items = []
    for chan in range(4):
        threshold = rng.randrange(1 << 32)
        items += [header(stream.OP_SET_THRESHOLD, 0, chan), payload(threshold >> 16, chan), payload(threshold, chan)]
        items.append(header(stream.OP_SET_NULLS, chan, chan))
    items.append(header(stream.OP_SET_WEIGHTS, 2, 1))
    items += [payload(rng.randrange(1 << 16), 1) for _ in range(32)]
    items += [header(stream.OP_READ_REG, address) for address in list(range(0x20)) + [0x20, 0xFF]]
    config(CONFIG_FRAME, items)
    status.append((CONFIG_FRAME * FRAME + 300, 0x8000 | (0 << 10) | 0x09, 0x0800, 0x0011))

    # Bad packets of every kind
    items = [header(0, 0), header(7, 0x123), header(15, 0xFFF), payload(0x5555)]
    items += [header(stream.OP_SET_WEIGHTS, 1, 3)] + [payload(0x1111 * k, 3) for k in range(5)]
    items += [header(stream.OP_SET_THRESHOLD, 0, 2), payload(0xAAAA, 2), header(9, 0)]
    for bad_length in (2047, 2050, 65535, 1024, 0):
        items += [header(stream.OP_SET_LENGTH, 0), payload(bad_length)]
    items += [header(stream.OP_READ_REG, address) for address in (0x02, 0x03, 0x04, 0x05)]
    config(ERROR_FRAME, items)

    # Lengths that end on the one in force change nothing, and a new one starts an epoch
    config(REPEAT_FRAME, [header(stream.OP_SET_LENGTH, 0), payload(4096),
                          header(stream.OP_SET_LENGTH, 0), payload(LENGTH)])
    config(LENGTH_FRAME, [header(stream.OP_SET_LENGTH, 0), payload(NEW_LENGTH),
                          header(stream.OP_READ_REG, 0x02)])
    for frame in READ_FRAMES:
        config(frame, [header(stream.OP_READ_REG, address) for address in range(0x20)])

    # Fill free cycles with the configuration words in order
    for start, items in pending:
        cycle = start
        for item in items:
            while words[cycle] is not None:
                cycle += 1
            words[cycle] = item
    return words, sorted(status)


def write_hex(path, lines, width):
    with open(path, "w") as handle:
        for value in lines:
            handle.write("%0*x\n" % (width, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print("gen_stream: building stimulus, seed %d" % args.seed, flush=True)
    words, status = build(args.seed)
    model = stream.StreamModel(rot_mults=6)
    result = model.run(words, status=status)

    print("gen_stream: writing files to %s" % args.out, flush=True)
    stim = []
    for word in words:
        if word is None:
            stim.append(0)
        else:
            word_type, chan, sov, data = word
            stim.append((1 << 20) | (word_type << 19) | (chan << 17) | (sov << 16) | data)
    write_hex(os.path.join(args.out, "stim.hex"), stim, 6)
    write_hex(os.path.join(args.out, "status.hex"),
              [(cycle << 48) | (w0 << 32) | (w1 << 16) | w2 for cycle, w0, w1, w2 in status], 18)

    kinds = {"done": 0, "empty": 1, "cut": 2}
    events = []
    sums = []
    for record in result["events"]:
        events.append((record["cycle"] << 56) | (kinds[record["kind"]] << 54) | (record["chan"] << 52)
                      | (record["bank"] << 48) | (record["snapshots"] << 32) | record["mag_or"])
        if record["kind"] == "done":
            for row in stream.bank_words(record["sums"]):
                sums.extend(row)
        print("gen_stream: event %-5s chan %d bank %d snapshots %5d at cycle %d"
              % (record["kind"], record["chan"], record["bank"], record["snapshots"], record["cycle"]))
    write_hex(os.path.join(args.out, "events.hex"), events, 20)
    write_hex(os.path.join(args.out, "sums.hex"), sums, 8)
    write_hex(os.path.join(args.out, "egress.hex"),
              [(cycle << 20) | (int(last) << 16) | data for cycle, last, data in result["egress"]], 11)
    write_hex(os.path.join(args.out, "weights.hex"),
              [(cycle << 44) | (address << 36) | (data << 4) | int(done)
               for cycle, address, data, done in result["weights"]], 17)
    with open(os.path.join(args.out, "counts.svh"), "w") as handle:
        handle.write("localparam int STIM_CYCLES = %d;\n" % len(words))
        handle.write("localparam int STATUS_COUNT = %d;\n" % len(status))
        handle.write("localparam int EVENT_COUNT = %d;\n" % len(events))
        handle.write("localparam int SUM_COUNT = %d;\n" % len(sums))
        handle.write("localparam int EGRESS_COUNT = %d;\n" % len(result["egress"]))
        handle.write("localparam int WEIGHT_COUNT = %d;\n" % len(result["weights"]))
        handle.write("localparam int BAD_LOADER_CYCLE = %d;\n" % (BAD_LOADER_FRAME * FRAME + 20))
    print("gen_stream: %d cycles, %d events, %d egress words, dropped %d, bad %d, overflows %d"
          % (len(words), len(events), len(result["egress"]), result["dropped_vectors"],
             result["bad_packets"], result["egress_overflows"]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
