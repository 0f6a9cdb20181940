"""Stream unit model"""

import sys

LANES = 4
SLOTS = 32
OFF_DIAGONAL_SLOTS = 30
ELEMENTS = 16

FRAME_CYCLES = 136
SEQUENCER_CYCLES = 34
FIFO_DEPTH = 16
LENGTH_MAX = 65532
ENGINE_ID = 0x52F1

OP_SET_LENGTH = 1
OP_SET_THRESHOLD = 2
OP_SET_NULLS = 3
OP_SET_WEIGHTS = 4
OP_READ_REG = 5
PAYLOAD_WORDS = {OP_SET_LENGTH: 1, OP_SET_THRESHOLD: 2, OP_SET_WEIGHTS: 32}

ERROR_BAD_PACKET = 1
ERROR_DROPPED_VECTOR = 2
EGRESS_LOST_FLAG = 0x40

# Pipeline offsets in cycles, counted from the word that causes the event
CONFIG_LATENCY = 1
DISCARD_RELEASE = 2
DROP_ERROR_LATENCY = 3
SEQUENCER_START = 2
LAST_OPERANDS = 31
DONE_AFTER_START = 38
EVENT_AFTER_BOUNDARY = 1


def off_diagonal_entries():
    return [(i, j) for i in range(ELEMENTS) for j in range(i + 1, ELEMENTS)]


def slot_map():
    """Return table[lane][slot] = ((i, j) in u_ram_re, (i, j) in u_ram_im).

    Slots 0 to 29 hold the real and imaginary parts of one off-diagonal
    entry. Slots 30 and 31 hold two real diagonal entries, one in each
    macro, so both tuples are of the form (d, d) there.
    """
    pairs = off_diagonal_entries()
    table = []
    for lane in range(LANES):
        column = []
        for slot in range(OFF_DIAGONAL_SLOTS):
            entry = pairs[4 * slot + lane]
            column.append((entry, entry))
        for slot in (30, 31):
            first = 8 * (slot - 30) + 2 * lane
            column.append(((first, first), (first + 1, first + 1)))
        table.append(column)
    return table


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_sample(word):
    return signed8(word >> 8), signed8(word)


def snapshot_terms(vector):
    """Return {(i, j): (re, im)} of x_i * conj(x_j) for one 16-word vector."""
    samples = [unpack_sample(word) for word in vector]
    terms = {}
    for i in range(ELEMENTS):
        ii, qi = samples[i]
        for j in range(i, ELEMENTS):
            ij, qj = samples[j]
            terms[(i, j)] = (ii * ij + qi * qj, qi * ij - ii * qj)
    return terms


def magnitude_or(sums):
    result = 0
    for re, im in sums.values():
        result |= abs(re) | abs(im)
    return result


def bank_words(sums):
    """Return the 32 slots of a bank as lists of 8 words in ld_data order."""
    table = slot_map()
    words = []
    for slot in range(SLOTS):
        row = []
        for lane in range(LANES):
            re_entry, im_entry = table[lane][slot]
            if slot < OFF_DIAGONAL_SLOTS:
                row.append(sums[re_entry][0] & 0xFFFFFFFF)
                row.append(sums[im_entry][1] & 0xFFFFFFFF)
            else:
                row.append(sums[re_entry][0] & 0xFFFFFFFF)
                row.append(sums[im_entry][0] & 0xFFFFFFFF)
        words.append(row)
    return words


class Channel:
    def __init__(self, number):
        self.number = number
        self.active = number == 0
        self.bank = 0
        self.count = 0
        self.sums = None
        self.last_start = None


class StreamModel:
    """Cycle-level model of u_ingress, u_accum and u_egress."""

    def __init__(self, rot_mults=6, verbose=True):
        self.rot_mults = rot_mults
        self.length_min = 3072 if rot_mults == 4 else 2048
        self.verbose = verbose

    def say(self, text):
        if self.verbose:
            print("stream model: " + text, flush=True)

    # Register file seen by READ_REG
    def register(self, address, cycle):
        if address == 0x00:
            return ENGINE_ID
        if address == 0x01:
            return self.rot_mults
        if address == 0x02:
            return self.value_at(self.length_history, cycle)
        if address == 0x03:
            return min(0xFFFF, self.count_before(self.drop_cycles, cycle))
        if address == 0x04:
            return min(0xFFFF, self.count_before(self.bad_cycles, cycle))
        if address == 0x05:
            return min(0xFFFF, self.count_before(self.lost_cycles, cycle))
        if address == 0x06:
            return self.dropped_updates
        if address == 0x07:
            return self.weights_written
        if 0x08 <= address < 0x0C:
            return self.value_at(self.nulls_history[address - 0x08], cycle)
        if 0x10 <= address < 0x18:
            threshold = self.value_at(self.threshold_history[(address - 0x10) // 2], cycle)
            return threshold >> 16 if address % 2 == 0 else threshold & 0xFFFF
        if 0x18 <= address < 0x1C:
            return self.value_at(self.snapshots_history[address - 0x18], cycle)
        if 0x1C <= address < 0x20:
            return self.value_at(self.status_history[address - 0x1C], cycle)
        return 0

    @staticmethod
    def value_at(history, cycle):
        value = history[0][1]
        for start, item in history:
            if start <= cycle:
                value = item
        return value

    @staticmethod
    def count_before(cycles, cycle):
        return sum(1 for item in cycles if item < cycle)

    def run(self, words, cycles=None, status=(), dropped_updates=0, weights_written=0):
        """Run the ingress word list.

        Cycle 0 is the first accepting clock edge after core reset, and every
        cycle number in the results counts on the same clock.
        words: list indexed by cycle of None or (type, chan, sov, data).
        status: list of (cycle, word0, word1, word2) status messages that
        arrive at the egress from the weight projection.
        """
        if cycles is None:
            cycles = len(words)
        self.dropped_updates = dropped_updates
        self.weights_written = weights_written
        self.drop_cycles = []
        self.bad_cycles = []
        self.lost_cycles = []
        self.length_history = [(0, 2048)]
        self.nulls_history = [[(0, 0)] for _ in range(4)]
        self.threshold_history = [[(0, 0xFFFFFFFF)] for _ in range(4)]
        self.snapshots_history = [[(0, 0)] for _ in range(4)]
        self.status_history = [[(0, 0)] for _ in range(4)]

        channels = [Channel(c) for c in range(4)]
        length = 2048
        epoch_start = 0
        sequencer_next = 0
        buffer_free_at = [0, 0]
        vector = None
        packet = None
        cfg_length = 2048
        events = []
        weight_writes = []
        arrivals = {}
        in_flight_done = {}

        def arrive(cycle, kind, payload):
            arrivals.setdefault(cycle, []).append((kind, payload))

        def error(cycle, code, arg, items, rank):
            items.append((cycle + CONFIG_LATENCY, rank, code, arg))

        def end_integration(channel, boundary_cycle, kind):
            ready = boundary_cycle + EVENT_AFTER_BOUNDARY
            record = {
                "chan": channel.number,
                "bank": channel.bank,
                "snapshots": min(channel.count, 0xFFFF),
                "kind": kind,
                "frame_end": boundary_cycle,
            }
            if kind == "done":
                record["sums"] = {key: (wrap32(re), wrap32(im)) for key, (re, im) in channel.sums.items()}
                record["mag_or"] = magnitude_or(record["sums"])
                ready = max(ready, in_flight_done.get((channel.number, channel.bank), 0))
                channel.bank ^= 1
            else:
                record["mag_or"] = 0
            record["ready"] = ready
            events.append(record)
            channel.count = 0
            channel.sums = None

        self.say("running %d cycles" % cycles)
        for t in range(cycles):
            if t and t % 100000 == 0:
                self.say("cycle %d, %d events so far" % (t, len(events)))

            # Frame boundary ahead of the first word of a frame
            if t and t % FRAME_CYCLES == 0:
                frame = t // FRAME_CYCLES - epoch_start
                boundary = t
                quarter_frames = length // 4
                if frame % quarter_frames == 0:
                    quarter = (frame // quarter_frames) % 4
                    if quarter == 0 and cfg_length != length:
                        end_integration(channels[0], boundary, "done" if channels[0].count else "empty")
                        for channel in channels[1:]:
                            if channel.active:
                                end_integration(channel, boundary, "cut")
                            channel.active = False
                        length = cfg_length
                        epoch_start = t // FRAME_CYCLES
                        self.length_history.append((t + 1, length))
                        self.say("cycle %d: epoch with length %d" % (t, length))
                    else:
                        channel = channels[quarter]
                        if channel.active:
                            end_integration(channel, boundary, "done" if channel.count else "empty")
                        channel.active = True

            word = words[t] if t < len(words) else None
            errors = []
            if word is not None:
                word_type, chan, sov, data = word
                if word_type == 0:
                    # Sample word
                    if sov:
                        if vector is not None:
                            self.drop_cycles.append(t)
                            error(t, ERROR_DROPPED_VECTOR, vector["chan"], errors, 2)
                            if vector["buffer"] is not None:
                                buffer_free_at[vector["buffer"]] = t
                        free = [b for b in (0, 1) if buffer_free_at[b] <= t]
                        buffer = free[0] if free else None
                        if buffer is not None:
                            buffer_free_at[buffer] = float("inf")
                        vector = {"chan": chan, "buffer": buffer, "data": [data]}
                    elif vector is not None:
                        vector["data"].append(data)
                        if len(vector["data"]) == ELEMENTS:
                            channel = channels[vector["chan"]]
                            if not channel.active:
                                if vector["buffer"] is not None:
                                    buffer_free_at[vector["buffer"]] = t + DISCARD_RELEASE
                            elif vector["buffer"] is None:
                                self.drop_cycles.append(t + DROP_ERROR_LATENCY - 1)
                                errors.append((t + DROP_ERROR_LATENCY, 3, ERROR_DROPPED_VECTOR, channel.number))
                            else:
                                start = max(t + SEQUENCER_START, sequencer_next)
                                sequencer_next = start + SEQUENCER_CYCLES
                                buffer_free_at[vector["buffer"]] = start + LAST_OPERANDS + 1
                                in_flight_done[(channel.number, channel.bank)] = start + DONE_AFTER_START
                                terms = snapshot_terms(vector["data"])
                                if channel.sums is None:
                                    channel.sums = terms
                                else:
                                    channel.sums = {key: (channel.sums[key][0] + re, channel.sums[key][1] + im)
                                                    for key, (re, im) in terms.items()}
                                channel.count += 1
                            vector = None
                else:
                    # Configuration word
                    if sov:
                        if packet is not None:
                            self.bad_cycles.append(t)
                            error(t, ERROR_BAD_PACKET, packet["op"], errors, 0)
                            packet = None
                        op = data >> 12
                        if op in PAYLOAD_WORDS:
                            packet = {"op": op, "chan": chan, "arg": data & 0xFFF, "words": []}
                        elif op == OP_SET_NULLS:
                            self.nulls_history[chan].append((t + 1, data & 3))
                        elif op == OP_READ_REG:
                            arrive(t + CONFIG_LATENCY, "read", data & 0xFF)
                        else:
                            self.bad_cycles.append(t)
                            error(t, ERROR_BAD_PACKET, op, errors, 1)
                    elif packet is None:
                        self.bad_cycles.append(t)
                        error(t, ERROR_BAD_PACKET, 0, errors, 1)
                    else:
                        packet["words"].append(data)
                        op = packet["op"]
                        index = len(packet["words"]) - 1
                        if op == OP_SET_WEIGHTS and index % 2 == 1:
                            element = index // 2
                            address = (packet["chan"] << 6) | ((packet["arg"] & 3) << 4) | element
                            weight_writes.append((t + 1, address, (packet["words"][index - 1] << 16) | data,
                                                  element == 15))
                        if len(packet["words"]) == PAYLOAD_WORDS[op]:
                            if op == OP_SET_LENGTH:
                                if data % 4 == 0 and self.length_min <= data <= LENGTH_MAX:
                                    cfg_length = data
                                else:
                                    self.bad_cycles.append(t)
                                    error(t, ERROR_BAD_PACKET, OP_SET_LENGTH, errors, 1)
                            elif op == OP_SET_THRESHOLD:
                                value = (packet["words"][0] << 16) | packet["words"][1]
                                self.threshold_history[packet["chan"]].append((t + 1, value))
                            packet = None
            for cycle, rank, code, arg in errors:
                arrive(cycle, "error", (rank, code, arg))

        # Serve the bank events one a cycle, lowest ready channel first
        waiting = list(events)
        cycle = min([item["ready"] for item in waiting], default=0)
        while waiting:
            ready = [item for item in waiting if item["ready"] <= cycle]
            if ready:
                record = min(ready, key=lambda item: item["chan"])
                record["cycle"] = cycle + 1
                self.snapshots_history[record["chan"]].append((record["cycle"], record["snapshots"]))
                waiting.remove(record)
                cycle += 1
            else:
                cycle = min(item["ready"] for item in waiting)
        for history in self.snapshots_history:
            history.sort(key=lambda item: item[0])
        events.sort(key=lambda item: item["cycle"])

        # Merge errors of one cycle: the first is reported, the others are lost
        merged = {}
        for cycle, items in arrivals.items():
            reads = [item for item in items if item[0] == "read"]
            errs = sorted((item for item in items if item[0] == "error"), key=lambda item: item[1][0])
            merged[cycle] = {"read": reads[0][1] if reads else None,
                             "error": errs[0][1][1:] if errs else None,
                             "error_extra": max(0, len(errs) - 1)}
        status_by_cycle = {cycle: (w0, w1, w2) for cycle, w0, w1, w2 in status}
        egress = self.run_egress(merged, status_by_cycle, cycles)

        self.say("%d bank events, %d egress words, %d weight writes" % (len(events), len(egress), len(weight_writes)))
        return {
            "events": events,
            "egress": egress,
            "weights": weight_writes,
            "length": length,
            "dropped_vectors": min(0xFFFF, len(self.drop_cycles)),
            "bad_packets": min(0xFFFF, len(self.bad_cycles)),
            "egress_overflows": min(0xFFFF, len(self.lost_cycles)),
        }

    def run_egress(self, arrivals, status, cycles):
        holding = {"status": None, "read": None, "error": None}
        fifo = []
        lost_pending = False
        output = []
        last = max(list(arrivals) + list(status) + [cycles]) + 64
        for cycle in range(last):
            # Choose one waiting message in fixed order
            entering = None
            for source in ("status", "read", "error"):
                if holding[source] is not None:
                    if FIFO_DEPTH - len(fifo) >= len(holding[source]):
                        entering = source
                    break
            popped = fifo.pop(0) if fifo else None
            if popped is not None:
                output.append((cycle + 1, popped[0], popped[1]))

            item = arrivals.get(cycle, {"read": None, "error": None, "error_extra": 0})
            lost = item["error_extra"]
            status_item = status.get(cycle)
            new = {}
            if status_item is not None:
                head = status_item[0] | (EGRESS_LOST_FLAG if lost_pending else 0)
                chan = (status_item[0] >> 10) & 3
                self.status_history[chan].append((cycle + 1, head))
                new["status"] = [head, status_item[1], status_item[2]]
            if item["read"] is not None:
                address = item["read"]
                new["read"] = [0x5000 | address, self.register(address, cycle)]
            if item["error"] is not None:
                code, arg = item["error"]
                new["error"] = [0xE000 | (code << 8) | arg]
            if entering is not None:
                words = holding[entering]
                for index, word in enumerate(words):
                    fifo.append((index == len(words) - 1, word))
                holding[entering] = None
            for source, words in new.items():
                if holding[source] is not None:
                    lost += 1
                else:
                    holding[source] = words
            for _ in range(lost):
                self.lost_cycles.append(cycle)
            if lost:
                lost_pending = True
            elif status_item is not None:
                lost_pending = False
        return output


def main():
    table = slot_map()
    for slot in range(SLOTS):
        print(slot, [table[lane][slot] for lane in range(LANES)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
