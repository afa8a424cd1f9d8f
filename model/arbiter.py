# Stream turns on the parity memories

from model import engine
from model import extrinsic

WRITE = "write"
RECOVERY = "recovery"

SECTOR_CYCLES = 128

# Write turns granted while recovery waits, after which recovery takes the next turn (B0)
RECOVERY_WAIT_TURNS = 8


class StreamArbiter:

    def __init__(self, stepping="A0"):
        extrinsic.check_stepping(stepping)
        self.stepping = stepping
        self.reset()

    def reset(self):
        self.last = None
        self.waited = 0

    # Give the next turn to a stream that has work
    def grant(self, write_work, recovery_work):
        if not (write_work or recovery_work):
            return None
        if write_work and recovery_work:
            choice = self.choose()
        else:
            choice = WRITE if write_work else RECOVERY
        if choice == RECOVERY:
            self.waited = 0
        elif recovery_work:
            self.waited += 1
        self.last = choice
        return choice

    def choose(self):
        if self.stepping == "B0":
            return RECOVERY if self.waited >= RECOVERY_WAIT_TURNS else WRITE
        if self.last is None:
            raise engine.Unspecified("the first turn with both streams waiting may go to either in A0")
        return RECOVERY if self.last == WRITE else WRITE


class Turn:

    def __init__(self, stream, start, arrival, cycles):
        self.stream = stream
        self.start = start
        self.arrival = arrival
        self.end = start + cycles

    def wait(self):
        return self.start - self.arrival


# Play out both streams, each sector ready at its arrival cycle and served in order
def schedule(stepping, write_arrivals, recovery_arrivals, cycles=SECTOR_CYCLES, arbiter=None):
    arbiter = arbiter or StreamArbiter(stepping)
    waiting = {WRITE: sorted(write_arrivals), RECOVERY: sorted(recovery_arrivals)}
    turns = []
    now = 0
    while waiting[WRITE] or waiting[RECOVERY]:
        ready = {stream: bool(queue) and queue[0] <= now for stream, queue in waiting.items()}
        stream = arbiter.grant(ready[WRITE], ready[RECOVERY])
        if stream is None:
            now = min(queue[0] for queue in waiting.values() if queue)
            continue
        turn = Turn(stream, now, waiting[stream].pop(0), cycles)
        turns.append(turn)
        now = turn.end
    return turns


# Turns of the other stream that started while a turn's sector waited
def turns_waited(turns, turn):
    return sum(1 for other in turns
               if other.stream != turn.stream and turn.arrival < other.start < turn.start)


# Cycles a sector of each stream with both streams busy
def shared_rates(stepping, sectors=72):
    turns = schedule(stepping, [1] * sectors, [0] * sectors)
    last_write = [t for t in turns if t.stream == WRITE][-1]
    busy = [t for t in turns if t.stream == RECOVERY and t.end <= last_write.start]
    first = busy[1]
    last = busy[-1]
    window = [t for t in turns if first.end < t.end <= last.end]
    span = last.end - first.end
    rates = {}
    for stream in (WRITE, RECOVERY):
        count = sum(1 for t in window if t.stream == stream)
        rates[stream] = span / count
    return rates
