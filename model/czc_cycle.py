import collections
import dataclasses

import czc_model

TILE_BEATS = 4
PACKED_TILES = 32
TILE_IDS = 64


@dataclasses.dataclass
class Options:
    write_buffer: int = 6                 # staging write buffer, beats
    write_wins_when_full: bool = True     # False: pass 2 reads always win
    packed_buffer: int = 2                # write buffer in front of each packed RAM, words
    packed_write_wins_when_full: bool = True
    credits: int = 128
    spine_stages: int = 2                 # west register to engine port
    credit_stages: int = 3                # pass 2 read to the spine credit counter
    pass1_stages: int = 3                 # last beat at the port to the plane word
    residual_stages: int = 3              # staging output register to the pass 2 stream
    plane_registers: int = 2              # plane words held ahead of the pass 2 stream
    header_registers: int = 2             # header words held ahead of the first sector read
    readers_alternate: bool = True        # False: the header reader always wins


# TILES AND FRAMES

class TileKind:
    def __init__(self, counts, max_sectors=3, enable=True):
        self.counts = list(counts)
        bits = czc_model.compressed_bits(self.counts)
        self.raw = czc_model.is_raw(czc_model.sectors_for(bits), enable, max_sectors)
        self.sectors = 4 if self.raw else czc_model.sectors_for(bits)
        self.words = self.word_schedule(bits)

    def word_schedule(self, bits):
        # (beat, cycles after the beat's window cycle) for each packed word
        if self.raw:
            return [(beat, 1) for beat in range(TILE_BEATS)]
        words = []
        offset = czc_model.HEADER_BITS
        for beat in range(TILE_BEATS):
            offset += 4 * (self.counts[2 * beat] + self.counts[2 * beat + 1])
            full = 0
            while offset >= 256 * (len(words) + 1):
                words.append((beat, 1))
                full += 1
            assert full <= 1
        if offset > 256 * len(words):
            words.append((TILE_BEATS - 1, 2 if full else 1))
        assert len(words) == czc_model.sectors_for(bits)
        return words


RAW = TileKind([32] * 8)
ONE_SECTOR = TileKind([0] * 8)


class Frame:
    def __init__(self, kind=RAW, beats=TILE_BEATS):
        self.kind = kind
        self.beats = beats

    @property
    def good(self):
        return self.beats == TILE_BEATS


def tiles(kinds):
    return [Frame(kind) for kind in kinds]


# ONE ENGINE AND ITS INGRESS

class EngineModel:
    def __init__(self, frames, options=None, out_ready=None, offer=None):
        self.options = options or Options()
        self.frames = frames
        self.out_ready = out_ready or (lambda cycle: True)
        self.offer = offer or (lambda cycle: True)
        self.cycle = 0
        self.errors = collections.Counter()
        self.stats = collections.Counter()
        self.slack = {"plane": None, "header": None}

        # source
        self.frame_index = 0
        self.frame_position = 0
        self.accepted = {}                       # frame -> cycle of its first beat

        # ingress
        self.west = collections.deque()
        self.in_ready = True
        self.credits = self.options.credits
        self.credit_arrivals = collections.Counter()
        self.spine = [None] * self.options.spine_stages
        self.frame_count = 0
        self.frame_sent = 0
        self.long_frame = False

        # engine port and pass 1
        self.port = None
        self.next_seq = 0
        self.beat_count = 0
        self.dead_frames = set()
        self.tile_frame = {}                     # seq -> frame
        self.tile_kind = {}
        self.last_write = {}                     # seq -> cycle of its fourth staging write
        self.tile_writes = collections.Counter()
        self.pass1_ready = {}                    # seq -> cycle the plane word is in pass 1
        self.tiles_in = 0

        # staging
        self.write_buffer = collections.deque()
        self.staging = {}                        # (ram, word) -> (seq, beat, frame)
        self.unread = set()                      # (seq, beat) written, not yet read

        # pass 2
        self.pass2_seq = 0
        self.pass2_beat = 0
        self.started = 0
        self.drained = 0
        self.p2_edge = {}                        # (seq, beat) -> cycle on the pass 2 stream
        self.word_events = collections.defaultdict(list)
        self.stream_checks = {}

        # metadata
        self.meta_writes = collections.deque()   # (ready cycle, kind, seq)
        self.plane_written = {}
        self.header_written = {}
        self.live_header = {}                    # tile id -> seq whose header is unread
        self.plane_held = {}                     # seq -> cycle usable
        self.plane_next = 0
        self.header_held = {}
        self.header_next = 0
        self.header_request = None
        self.plane_first = True
        self.meta_accesses = collections.Counter()

        # packed
        self.packed_queue = [collections.deque(), collections.deque()]
        self.packed = {}                         # (ram, word) -> (seq, word)
        self.presented = {}                      # (seq, word) -> cycle
        self.pending_words = set()               # presented, not yet read or forwarded
        self.live_ids = {}                       # tile id -> seq from port to drain

        # sector path
        self.sector_seq = 0
        self.sector_word = 0
        self.stall = False
        self.read_data = None
        self.read_data_next = None
        self.sector_register = None
        self.holding = None
        self.spine_register = None
        self.compaction = None
        self.east = collections.deque()
        self.sent = []                           # (seq, index, cycle)
        self.first_sector = {}
        self.last_sector = {}

    # CYCLE

    def step(self):
        cycle = self.cycle
        ready = self.out_ready(cycle)
        self.read_data_next = None

        read = self.pass2_request(cycle)
        sector = self.sector_request(cycle)

        # ordered so that no unit reads a register already updated in this cycle
        self.sector_stages(cycle, ready)
        self.staging_port(cycle, read)
        self.metadata_port(cycle)
        self.packed_port(cycle, sector)
        self.engine_port(cycle)
        self.ingress(cycle)

        self.stall = not ready
        self.read_data = self.read_data_next
        self.cycle += 1

    def run(self, cycles=None, limit=200000):
        end = self.cycle + cycles if cycles else None
        while (self.cycle < end) if end is not None else not self.done():
            if self.cycle >= limit:
                raise RuntimeError("no progress by cycle %d" % self.cycle)
            self.step()
        return self

    def done(self):
        good = sum(1 for frame in self.frames if frame.good)
        return len(self.last_sector) == good and self.frame_index == len(self.frames) and not self.west

    # INGRESS

    def ingress(self, cycle):
        arrived = self.credit_arrivals.pop(cycle, 0)
        out = None

        if self.west:
            frame, position, last = self.west[0]
            if self.long_frame:
                self.west.popleft()
                self.long_frame = not last
            elif self.frame_count < TILE_BEATS - 1 and last:
                self.west.popleft()
                if self.frame_sent:
                    out = ("abort", frame)
                self.frame_count = 0
                self.frame_sent = 0
            elif self.frame_count == TILE_BEATS - 1 and not last:
                self.west.popleft()
                out = ("abort", frame)
                self.long_frame = True
                self.frame_count = 0
                self.frame_sent = 0
            elif self.credits > 0:
                self.west.popleft()
                out = ("beat", frame)
                self.credits -= 1
                self.frame_count = (self.frame_count + 1) % TILE_BEATS
                self.frame_sent = self.frame_count

        self.credits += arrived
        assert self.credits <= self.options.credits
        self.spine = [out] + self.spine[:-1]

        if self.in_ready and self.frame_index < len(self.frames) and self.offer(cycle):
            frame = self.frame_index
            last = self.frame_position == self.frames[frame].beats - 1
            if self.frame_position == 0:
                self.accepted[frame] = cycle
            self.west.append((frame, self.frame_position, last))
            self.frame_position += 1
            if last:
                self.frame_index += 1
                self.frame_position = 0
        self.in_ready = len(self.west) < 2

    # ENGINE PORT AND PASS 1

    def engine_port(self, cycle):
        item = self.spine[-1]
        self.port = None
        if item is None:
            return

        kind, frame = item
        if kind == "abort":
            if self.beat_count:
                self.credit_arrivals[cycle + self.options.credit_stages] += self.beat_count
                self.dead_frames.add(frame)
                self.stats["aborts"] += 1
                self.tile_writes[self.next_seq] = 0
                self.unread -= {(self.next_seq, beat) for beat in range(TILE_BEATS)}
                self.live_ids.pop(self.next_seq % TILE_IDS, None)
            self.beat_count = 0
            return

        seq = self.next_seq
        beat = self.beat_count
        if beat == 0:
            tile_id = seq % TILE_IDS
            if tile_id in self.live_ids:
                self.errors["tile id reused while live"] += 1
            self.live_ids[tile_id] = seq
        self.port = (seq, beat, frame)
        self.beat_count += 1
        if self.beat_count == TILE_BEATS:
            self.beat_count = 0
            self.next_seq += 1
            self.tiles_in += 1
            self.tile_frame[seq] = frame
            self.tile_kind[seq] = self.frames[frame].kind
            ready = cycle + self.options.pass1_stages
            self.pass1_ready[seq] = ready
            self.meta_writes.append((ready, "plane", seq))
            self.meta_writes.append((ready, "header", seq))

    # STAGING

    def pass2_request(self, cycle):
        seq = self.pass2_seq
        if self.pass2_beat == 0:
            if self.last_write.get(seq, cycle) >= cycle:
                return None
            if self.started - self.drained >= PACKED_TILES:
                return None
        return (seq % 2, seq, self.pass2_beat)

    def staging_port(self, cycle, read):
        bypass = not self.write_buffer
        write = self.port if bypass else self.write_buffer[0]
        full = len(self.write_buffer) >= self.options.write_buffer and self.port is not None

        write_wins = write is not None
        if write is not None and read is not None and read[0] == write[0] % 2:
            self.stats["staging conflicts"] += 1
            write_wins = full and self.options.write_wins_when_full
            if write_wins:
                self.stats["pass 2 lost cycles"] += 1
                read = None

        if write_wins:
            if not bypass:
                self.write_buffer.popleft()
            self.staging_write(cycle, write)

        if self.port is not None and not (bypass and write_wins):
            if len(self.write_buffer) >= self.options.write_buffer:
                self.errors["write buffer overflow"] += 1
            else:
                self.write_buffer.append(self.port)
        self.stats["write buffer peak"] = max(self.stats["write buffer peak"], len(self.write_buffer))

        if read is not None:
            self.pass2_read(cycle, read)

    def staging_write(self, cycle, entry):
        seq, beat, frame = entry
        position = (seq % 2, 4 * ((seq // 2) % 16) + beat)
        previous = self.staging.get(position)
        if previous and (previous[0], previous[1]) in self.unread and previous[0] != seq:
            self.errors["staging overwrite"] += 1
        self.staging[position] = entry
        if frame in self.dead_frames:
            return
        self.unread.add((seq, beat))
        self.tile_writes[seq] += 1
        if self.tile_writes[seq] == TILE_BEATS:
            self.last_write[seq] = cycle

    def pass2_read(self, cycle, read):
        ram, seq, beat = read
        position = (ram, 4 * ((seq // 2) % 16) + beat)
        if self.staging.get(position, (None, None))[:2] != (seq, beat):
            self.errors["pass 2 read wrong beat"] += 1
        self.unread.discard((seq, beat))
        self.credit_arrivals[cycle + self.options.credit_stages] += 1
        if beat == 0:
            self.started += 1
        stream = cycle + 1 + self.options.residual_stages
        self.p2_edge[(seq, beat)] = stream
        if beat == 0:
            self.stream_checks[stream] = seq
        kind = self.tile_kind[seq]
        for word, (word_beat, delay) in enumerate(kind.words):
            if word_beat == beat:
                self.word_events[stream + 2 + delay].append((seq, word))
        self.pass2_beat = (beat + 1) % TILE_BEATS
        if self.pass2_beat == 0:
            self.pass2_seq += 1

    def check_pass2_stream(self, seq, stream):
        if self.header_written.get(seq, stream) >= stream:
            self.errors["pass 2 beat 0 before header write"] += 1
        usable = self.plane_held.get(seq)
        if usable is None or usable > stream - 1:
            self.errors["plane word late"] += 1
        else:
            self.note_slack("plane", stream - 1 - usable)

    # METADATA

    def metadata_port(self, cycle):
        options = self.options

        if cycle in self.stream_checks:
            self.check_pass2_stream(self.stream_checks.pop(cycle), cycle)

        for seq in [s for s in self.plane_held if self.p2_edge.get((s, 0), cycle) < cycle]:
            del self.plane_held[seq]

        plane_read = None
        seq = self.plane_next
        if len(self.plane_held) < options.plane_registers and seq < self.next_seq:
            later = self.pass1_ready.get(seq + 1)
            if self.pass1_ready[seq] < cycle and (later is None or later >= cycle):
                self.plane_held[seq] = cycle
                self.plane_next += 1
                self.stats["plane words forwarded"] += 1
            elif self.plane_written.get(seq, cycle) < cycle:
                plane_read = seq

        header_read = None
        seq = self.header_next
        if (self.header_request is None and not self.stall
                and len(self.header_held) < options.header_registers
                and self.p2_edge.get((seq, 0), cycle) < cycle):
            self.header_request = seq
        if self.header_request is not None:
            header_read = self.header_request

        if self.meta_writes and self.meta_writes[0][0] < cycle:
            ready, kind, seq = self.meta_writes.popleft()
            self.meta_write(cycle, kind, seq)
            self.meta_accesses["write"] += 1
            return

        grant = None
        if plane_read is not None and header_read is not None:
            self.stats["metadata reader conflicts"] += 1
            if options.readers_alternate:
                grant = "plane" if self.plane_first else "header"
                self.plane_first = not self.plane_first
            else:
                grant = "header"
        elif plane_read is not None:
            grant = "plane"
        elif header_read is not None:
            grant = "header"

        if grant == "plane":
            self.plane_held[plane_read] = cycle + 1
            self.plane_next += 1
            self.meta_accesses["plane read"] += 1
        elif grant == "header":
            self.header_held[header_read] = cycle + 2
            self.live_header.pop(header_read % TILE_IDS, None)
            self.header_request = None
            self.header_next += 1
            self.meta_accesses["header read"] += 1

    def meta_write(self, cycle, kind, seq):
        if kind == "plane":
            self.plane_written[seq] = cycle
            return
        tile_id = seq % TILE_IDS
        if tile_id in self.live_header:
            self.errors["header overwritten before read"] += 1
        self.live_header[tile_id] = seq
        self.header_written[seq] = cycle

    # PACKED

    def sector_request(self, cycle):
        if self.stall or self.sector_seq >= self.next_seq:
            return None
        seq, word = self.sector_seq, self.sector_word
        presented = self.presented.get((seq, word))
        if presented is None or presented >= cycle:
            return None
        if word == 0 and self.header_held.get(seq, cycle + 1) > cycle:
            self.stats["sector cycles waiting for header"] += 1
            return None
        return (seq % 2, seq, word)

    def packed_port(self, cycle, request):
        arriving = [None, None]
        for seq, word in self.word_events.pop(cycle, []):
            assert arriving[seq % 2] is None
            arriving[seq % 2] = (seq, word)
            self.presented[(seq, word)] = cycle
            self.pending_words.add((seq, word))
        if None not in arriving:
            self.stats["two packed words in one cycle"] += 1

        forward = request is not None and request[1:] in self.packed_queue[request[0]]
        for ram in (0, 1):
            if self.packed_ram_port(ram, arriving[ram], request if not forward else None):
                request = None

        if request is not None:
            self.sector_access(cycle, request[1], request[2], forward)

    def packed_ram_port(self, ram, arriving, request):
        queue = self.packed_queue[ram]
        bypass = not queue
        write = arriving if bypass else queue[0]
        full = len(queue) >= self.options.packed_buffer and arriving is not None

        write_wins = write is not None
        read_lost = False
        if write is not None and request is not None and request[0] == ram:
            self.stats["packed conflicts"] += 1
            write_wins = full and self.options.packed_write_wins_when_full
            if write_wins:
                self.stats["sector lost cycles"] += 1
                read_lost = True

        if write_wins:
            if not bypass:
                queue.popleft()
            self.packed_write(write)

        if arriving is not None and not (bypass and write_wins):
            if len(queue) >= self.options.packed_buffer:
                self.errors["packed buffer overflow"] += 1
            else:
                queue.append(arriving)
        self.stats["packed buffer peak"] = max(self.stats["packed buffer peak"], len(queue))
        return read_lost

    def packed_write(self, entry):
        seq, word = entry
        position = (seq % 2, 4 * ((seq // 2) % 16) + word)
        previous = self.packed.get(position)
        if previous and previous in self.pending_words and previous[0] != seq:
            self.errors["packed overwrite"] += 1
        self.packed[position] = entry

    def sector_access(self, cycle, seq, word, forward):
        if forward:
            self.stats["packed words forwarded"] += 1
        elif self.packed.get((seq % 2, 4 * ((seq // 2) % 16) + word)) != (seq, word):
            self.errors["packed read wrong word"] += 1
        self.pending_words.discard((seq, word))
        kind = self.tile_kind[seq]
        self.read_data_next = (seq, word, kind.sectors)
        if word == 0:
            self.note_slack("header", cycle - self.header_held.pop(seq))
        self.sector_word += 1
        if self.sector_word == kind.sectors:
            self.sector_word = 0
            self.sector_seq += 1
            self.drained += 1
            self.live_ids.pop(seq % TILE_IDS, None)

    def note_slack(self, reader, slack):
        previous = self.slack[reader]
        self.slack[reader] = slack if previous is None else min(previous, slack)

    # SECTOR PATH

    def sector_stages(self, cycle, ready):
        if ready and self.east:
            seq, index, sectors = self.east.popleft()
            self.sent.append((seq, index, cycle))
            self.first_sector.setdefault(seq, cycle)
            if index == sectors - 1:
                self.last_sector[seq] = cycle

        data = self.read_data
        if not self.stall:
            if self.compaction is not None:
                self.east.append(self.compaction)
            self.compaction = self.spine_register
            self.spine_register = self.sector_register
            if self.holding is not None:
                assert data is None
                self.sector_register, self.holding = self.holding, None
            else:
                self.sector_register = data
        elif data is not None:
            if self.sector_register is None:
                self.sector_register = data
            elif self.holding is None:
                self.holding = data
                self.stats["holding register used"] += 1
            else:
                self.errors["holding register overflow"] += 1
        if len(self.east) == 2:
            self.stats["east skid used"] += 1
        if len(self.east) > 2:
            self.errors["east register overflow"] += 1

    # RESULTS

    def latency(self, frame):
        seq = next(s for s, f in self.tile_frame.items() if f == frame)
        return self.first_sector[seq] - self.accepted[frame]

    def latencies(self):
        return {seq: self.first_sector[seq] - self.accepted[frame]
                for seq, frame in self.tile_frame.items() if seq in self.first_sector}

    def rate(self, first, count):
        # beats per cycle and cycles lost, over count tiles after tile first
        span = self.last_sector[first + count] - self.last_sector[first]
        return TILE_BEATS * count / span, span - TILE_BEATS * count

    def check_order(self):
        expected = []
        for seq in range(len(self.last_sector)):
            expected.extend((seq, index) for index in range(self.tile_kind[seq].sectors))
        return [(seq, index) for seq, index, _ in self.sent] == expected
