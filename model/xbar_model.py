import pathlib

PORTS = 8
BEATS = 8
CAUSES = 7
DEFAULT_LIMIT = 8

CRC, NO_CREDIT, EMPTY_MASK, CUT, LONG, STRAY, BUSY = range(CAUSES)

GROUP_BASE = 0x0000
LIMIT_BASE = 0x0100
DROP_BASE = 0x0200
REPLICA_BASE = 0x1000
WORDS = 256

# release number that REVISION reads, kept in one file for the model and the bench
REVISION_ADDRESS = 0x023A
REVISION_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "revision.hex"


def read_revision(path):
    words = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
    words = [word for word in words if word]
    if len(words) != 1 or len(words[0]) != 8 or int(words[0], 16) == 0:
        raise ValueError(f"{path} must hold one nonzero 32-bit word, not {words}")
    if int(words[0], 16) >> 16:
        raise ValueError(f"{path} holds {words[0]}, whose bits 31 to 16 must be zero")
    return int(words[0], 16)


REVISION = read_revision(REVISION_FILE)


def crc16(header, beats):
    value = 0xFFFF
    for word, width in [(header, 16)] + [(beat, 64) for beat in beats]:
        for k in range(width - 1, -1, -1):
            top = (value >> 15) ^ ((word >> k) & 1)
            value = (value << 1) & 0xFFFF
            if top:
                value ^= 0x1021
    return value


def is_multicast(header):
    return (header >> 15) & 1 == 1


def drop_address(cause, port):
    return DROP_BASE + 8 * cause + port


def replica_address(replica, word):
    return REPLICA_BASE + WORDS * replica + word


class Outcome:
    def __init__(self, tag):
        self.tag = tag
        self.masks = (0, 0)
        self.cause = None
        self.drop_pulse = False
        self.out_crc = 0

    @property
    def delivered(self):
        return self.cause is None


class OpenCell:
    def __init__(self, tag, header, data, masks, cause):
        self.tag = tag
        self.header = header
        self.data = [data]
        self.masks = masks
        self.cause = cause


class Plane:
    def __init__(self):
        self.replicas = [{} for _ in range(PORTS)]
        self.pending = {}
        self.limits = [DEFAULT_LIMIT] * PORTS
        self.reset_core()

    def reset_core(self):
        self.limits = [DEFAULT_LIMIT] * PORTS
        self.drops = [[0] * PORTS for _ in range(CAUSES)]
        self.open = [None] * PORTS

    # register port

    # a group write that met both resets may reach some replicas only
    def write(self, address, data, replicas=range(PORTS)):
        if address < LIMIT_BASE:
            for replica in replicas:
                self.replicas[replica][address] = data & 0xFFFFFFFF
        elif address < LIMIT_BASE + PORTS:
            self.limits[address - LIMIT_BASE] = data & 0x1F

    def read(self, address):
        if address < LIMIT_BASE:
            return self.replicas[0][address]
        if REPLICA_BASE <= address < REPLICA_BASE + WORDS * PORTS:
            replica, word = divmod(address - REPLICA_BASE, WORDS)
            return self.replicas[replica][word]
        if address < LIMIT_BASE + PORTS:
            return self.limits[address - LIMIT_BASE]
        if DROP_BASE <= address < DROP_BASE + 8 * CAUSES:
            offset = address - DROP_BASE
            return self.drops[offset // 8][offset % 8]
        if address == REVISION_ADDRESS:
            return REVISION
        return 0

    # a table write whose window is open lets a cell see either mask
    def begin_write(self, word, data):
        self.pending[word] = data & 0xFFFFFFFF

    def end_write(self, word):
        self.write(word, self.pending.pop(word))

    # each input looks its groups up in its own replica
    def masks(self, port, header):
        if not is_multicast(header):
            mask = 1 << (header & 7)
            return mask, mask
        group = header & 0x3FF
        word, byte = group >> 2, group & 3
        table = self.replicas[port]
        old = (table[word] >> (8 * byte)) & 0xFF
        new = (self.pending.get(word, table[word]) >> (8 * byte)) & 0xFF
        return old, new

    def count(self, cause, port):
        self.drops[cause][port] = min(self.drops[cause][port] + 1, 0xFFFF)

    # one valid beat of a line, returning the cells that it closes

    def beat(self, port, tag, data, header, crc, sop, eop, credit_ok=True, lookup_lost=False):
        closed = []
        cell = self.open[port]
        if sop:
            if cell is not None:
                closed.append(self.close(port, CUT, pulse=False))
            masks = self.masks(port, header)
            cause = None
            if not credit_ok:
                cause = NO_CREDIT
            elif lookup_lost and is_multicast(header):
                cause = BUSY
            elif masks == (0, 0):
                cause = EMPTY_MASK
            elif 0 in masks:
                raise ValueError("a table write may not empty a mask in use")
            self.open[port] = OpenCell(tag, header, data, masks, cause)
        elif cell is None:
            self.count(STRAY, port)
            return closed
        else:
            cell.data.append(data)
        cell = self.open[port]
        # the lowest code counts, so a bad crc outranks every start cause and a ninth beat outranks busy
        if eop and len(cell.data) <= BEATS:
            if crc16(cell.header, cell.data) != crc:
                cell.cause = CRC
            closed.append(self.close(port, cell.cause, pulse=cell.cause is not None))
        elif len(cell.data) > BEATS:
            if cell.cause is None or cell.cause > LONG:
                cell.cause = LONG
            closed.append(self.close(port, cell.cause, pulse=True))
        return closed

    def close(self, port, cause, pulse):
        cell = self.open[port]
        self.open[port] = None
        outcome = Outcome(cell.tag)
        # a cut also outranks a lost lookup
        if cell.cause is not None and (cause is None or cell.cause < cause):
            cause = cell.cause
        outcome.cause = cause
        if cause is None:
            outcome.masks = cell.masks
            outcome.out_crc = crc16(cell.header, cell.data)
        else:
            outcome.drop_pulse = pulse
            self.count(cause, port)
        return outcome
