# ============================================================================
# ilb_model.py
# Flit-level reference model of the bridge protocol
# ============================================================================

from collections import deque
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

HALF_BITS       = 128
LANE_BITS       = 16
LANES           = 4
WORDS           = 4
LINKS           = 8
DOMAINS         = 8
PORTS           = 2
WINDOW          = 32
LINK_CREDITS    = 12
RX_FIFO_DEPTH   = 12
STAGING_DEPTH   = 4

SEQ_MODULUS     = 256
TOTAL_MODULUS   = 64
CREDIT_MODULUS  = 16

TYPE_DATA       = 0
TYPE_CREDIT     = 1
TYPE_RESERVED   = 2
TYPE_TRAINING   = 3

CRC_POLY        = 0x1021
CRC_INIT        = 0xFFFF
CRC_DATA_BITS   = 240
CRC_LSB         = 240
CRC_ERROR_LIMIT = 4

TRAIN_MARK      = 0x1C5B
TRAIN_FILL      = 0xA55A

PAYLOAD_LSB     = 32
PAYLOAD_BITS    = 208


class ProtocolError(Exception):
    pass


def egress_port(domain):
    return domain >> 2


# ----------------------------------------------------------------------------
# CRC-16
# ----------------------------------------------------------------------------

def crc16_bits(value, bits, crc=CRC_INIT):
    for index in range(bits):
        feedback = ((crc >> 15) ^ (value >> index)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(flit):
    return crc16_bits(flit, CRC_DATA_BITS)


def seal(flit):
    mask = (1 << CRC_DATA_BITS) - 1
    body = flit & mask
    return body | (crc16(body) << CRC_LSB)


def crc_ok(flit):
    return (flit >> CRC_LSB) & 0xFFFF == crc16(flit)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

HEADER_FIELDS = (
    # name            lsb  width
    ("domain",          0,  3),
    ("kind",            3,  2),
    ("seq",             5,  8),
    ("link_credit_0",  13,  4),
    ("link_credit_1",  17,  4),
    ("window_valid",   21,  1),
    ("window_domain",  22,  3),
    ("window_total",   25,  6),
    ("rx_trained",     31,  1),
)


@dataclass
class Header:
    domain: int = 0
    kind: int = TYPE_DATA
    seq: int = 0
    link_credit_0: int = 0
    link_credit_1: int = 0
    window_valid: int = 0
    window_domain: int = 0
    window_total: int = 0
    rx_trained: int = 1

    def pack(self):
        word = 0
        for name, lsb, width in HEADER_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"header field {name} out of range: {value}")
            word |= value << lsb
        return word

    @classmethod
    def unpack(cls, word):
        if not 0 <= word < (1 << 32):
            raise ValueError(f"header word out of range: {word:#x}")
        fields = {}
        for name, lsb, width in HEADER_FIELDS:
            fields[name] = (word >> lsb) & ((1 << width) - 1)
        return cls(**fields)

    def link_credit(self, port):
        return self.link_credit_1 if port else self.link_credit_0


def make_flit(header, payload=0):
    if not 0 <= payload < (1 << PAYLOAD_BITS):
        raise ValueError("payload wider than 208 bits")
    return seal(header.pack() | (payload << PAYLOAD_LSB))


def flit_header(flit):
    return Header.unpack(flit & 0xFFFFFFFF)


def flit_payload(flit):
    return (flit >> PAYLOAD_LSB) & ((1 << PAYLOAD_BITS) - 1)


def replace_header(flit, header):
    return seal((flit & ~0xFFFFFFFF) | header.pack())


def flit_halves(flit):
    mask = (1 << HALF_BITS) - 1
    return flit & mask, flit >> HALF_BITS


# ----------------------------------------------------------------------------
# Lane striping and training
# ----------------------------------------------------------------------------

def fifo_words(flit):
    return [(flit >> (64 * word)) & ((1 << 64) - 1) for word in range(WORDS)]


def to_lanes(flit):
    lanes = []
    for lane in range(LANES):
        shifts = [64 * word + LANE_BITS * lane for word in range(WORDS)]
        lanes.append([(flit >> shift) & 0xFFFF for shift in shifts])
    return lanes


def from_lanes(lanes):
    if len(lanes) != LANES or any(len(words) != WORDS for words in lanes):
        raise ValueError("a flit is four lanes of four words")
    flit = 0
    for lane, words in enumerate(lanes):
        for word, value in enumerate(words):
            if not 0 <= value <= 0xFFFF:
                raise ValueError(f"lane word out of range: {value}")
            flit |= value << (64 * word + LANE_BITS * lane)
    return flit


def training_mark(index):
    return (TRAIN_MARK << 3) | (index & 7)


def training_lanes(index, rx_trained):
    if not 0 <= index < 8:
        raise ValueError("training index is 3 bits")
    lanes = [[training_mark(index), TRAIN_FILL, TRAIN_FILL, TRAIN_FILL]
             for _ in range(LANES)]
    lanes[0][1] = 1 if rx_trained else 0
    return lanes


def training_flit(index, rx_trained):
    return from_lanes(training_lanes(index, rx_trained))


def training_index(word):
    if word >> 3 != TRAIN_MARK:
        return None
    return word & 7


# ----------------------------------------------------------------------------
# Link credits
# ----------------------------------------------------------------------------

class LinkCredits:
    """Selector's view of one link's credits for both egress ports."""

    def __init__(self):
        self.sent = [0] * PORTS
        self.total = [0] * PORTS

    def in_use(self, port):
        return (self.sent[port] - self.total[port]) % CREDIT_MODULUS

    def available(self, port):
        return LINK_CREDITS - self.in_use(port)

    def take(self, port):
        if self.available(port) <= 0:
            raise ProtocolError(f"no link credit for egress port {port}")
        self.sent[port] = (self.sent[port] + 1) % CREDIT_MODULUS

    def update(self, port, total):
        returned = (total - self.total[port]) % CREDIT_MODULUS
        if returned > self.in_use(port):
            raise ProtocolError(
                f"credit total {total} returns more than was sent")
        self.total[port] = total


class ReceiveQueues:
    """A partition's two receive FIFOs and their popped totals."""

    def __init__(self):
        self.queues = [deque() for _ in range(PORTS)]
        self.popped = [0] * PORTS

    def push(self, port, flit):
        if len(self.queues[port]) >= RX_FIFO_DEPTH:
            raise ProtocolError(f"receive FIFO {port} overflow")
        self.queues[port].append(flit)

    def pop(self, port):
        if not self.queues[port]:
            raise ProtocolError(f"grant on empty receive FIFO {port}")
        self.popped[port] = (self.popped[port] + 1) % CREDIT_MODULUS
        return self.queues[port].popleft()


# ----------------------------------------------------------------------------
# Window credits
# ----------------------------------------------------------------------------

class WindowCredits:
    """Per-domain stamping and the far die's window totals."""

    def __init__(self):
        self.next_seq = [0] * DOMAINS
        self.stored_total = [0] * DOMAINS

    def outstanding(self, domain):
        return (self.next_seq[domain] - self.stored_total[domain]) % TOTAL_MODULUS

    def held(self, domain):
        return self.outstanding(domain) >= WINDOW

    def stamp(self, domain):
        if self.held(domain):
            raise ProtocolError(f"domain {domain} stamped beyond its window")
        seq = self.next_seq[domain]
        self.next_seq[domain] = (seq + 1) % SEQ_MODULUS
        return seq

    # A total can never be ahead of the flits stamped, so one that reads as
    # further ahead than the outstanding count is stale.
    def accept(self, domain, total):
        ahead = (total - self.stored_total[domain]) % TOTAL_MODULUS
        if 1 <= ahead <= min(WINDOW, self.outstanding(domain)):
            self.stored_total[domain] = total
            return True
        return False


class ReleaseTotals:
    """Totals of released flits, carried back to the far die."""

    def __init__(self):
        self.total = [0] * DOMAINS
        self.pending = [False] * DOMAINS
        self.rotation = [0, 0]
        self.group = 0

    def release(self, domain):
        self.total[domain] = (self.total[domain] + 1) % TOTAL_MODULUS
        self.pending[domain] = True

    def any_pending(self):
        return any(self.pending)

    def next_domain(self, group):
        # changed totals first, then the rotation's current domain
        first = 4 * group
        for step in range(4):
            domain = first + (self.rotation[group] + step) % 4
            if self.pending[domain]:
                break
        else:
            domain = first + self.rotation[group]
        self.rotation[group] = (domain - first + 1) % 4
        self.pending[domain] = False
        return domain, self.total[domain]


# ----------------------------------------------------------------------------
# Ingress buffers
# ----------------------------------------------------------------------------

class IngressBuffers:
    """Both two-entry ingress buffers, each entry tagged with its age."""

    def __init__(self):
        self.entries = [deque(), deque()]
        self.accepted = 0

    def room(self, port):
        return len(self.entries[port]) < 2

    # port 0 counts as earlier when both ports accept in one cycle
    def accept(self, flits):
        for port in (0, 1):
            if flits[port] is None:
                continue
            if not self.room(port):
                raise ProtocolError(f"ingress buffer {port} overflow")
            self.entries[port].append((self.accepted, flits[port]))
            self.accepted += 1

    def heads(self):
        return [queue[0][1] if queue else None for queue in self.entries]

    def ages(self):
        return [queue[0][0] if queue else None for queue in self.entries]

    def held(self):
        """A head waits while the other buffer holds an earlier flit of its
        domain behind that buffer's head."""
        result = [False, False]
        for port in (0, 1):
            if not self.entries[port]:
                continue
            age, flit = self.entries[port][0]
            domain = flit_header(flit).domain
            for other_age, other_flit in list(self.entries[1 - port])[1:]:
                if other_age < age and flit_header(other_flit).domain == domain:
                    result[port] = True
        return result

    def pop(self, ports):
        for port in ports:
            self.entries[port].popleft()


# ----------------------------------------------------------------------------
# Selector
# ----------------------------------------------------------------------------

class SelectorLink:

    def __init__(self):
        self.enabled = True
        self.trained = True
        self.staging_free = STAGING_DEPTH
        self.busy = False
        self.credits = LinkCredits()

    def can_carry(self):
        return (self.enabled and self.trained and self.staging_free > 0
                and not self.busy)

    def load(self, port):
        return (STAGING_DEPTH - self.staging_free) - self.credits.available(port)


class Selector:

    def __init__(self):
        self.links = [SelectorLink() for _ in range(LINKS)]
        self.window = WindowCredits()
        self.release_totals = ReleaseTotals()
        self.first_port = 0
        self.credit_only_flits = True

    # link choice
    def pick_link(self, port, taken):
        best = None
        for number, link in enumerate(self.links):
            if number in taken or not link.can_carry():
                continue
            if link.credits.available(port) <= 0:
                continue
            if best is None or link.load(port) < self.links[best].load(port):
                best = number
        return best

    def write_window(self, header, index):
        group = (self.release_totals.group + index) % 2
        domain, total = self.release_totals.next_domain(group)
        header.window_valid = 1
        header.window_domain = domain
        header.window_total = total

    def cycle(self, heads, ages=None, held=(False, False)):
        """One core cycle. heads holds the flit at each ingress port or None,
        ages their order of acceptance (port 0 first when None), and held the
        heads that wait behind an earlier flit of their domain.

        Returns the ports that were accepted and the (link, flit) sent.
        """
        accepted = []
        sent = []
        taken = set()
        if ages is None:
            ages = [0, 1]
        domains = [None if flit is None else flit_header(flit).domain
                   for flit in heads]
        wants = [domains[port] is not None and not held[port]
                 and not self.window.held(domains[port]) for port in (0, 1)]

        # the older of two heads in one domain picks first
        lead = self.first_port
        if domains[0] is not None and domains[0] == domains[1]:
            lead = 0 if ages[0] < ages[1] else 1

        # link choice
        choice = {}
        for port in (lead, 1 - lead):
            if not wants[port]:
                continue
            ahead = sum(1 for other in choice if domains[other] == domains[port])
            if self.window.outstanding(domains[port]) + ahead >= WINDOW:
                continue
            if domains[0] == domains[1] and port != lead and lead not in choice:
                continue
            link = self.pick_link(egress_port(domains[port]), taken)
            if link is None:
                continue
            taken.add(link)
            choice[port] = link

        # first choice goes to the loser of a contest
        if all(wants) and len(choice) == 1:
            self.first_port = 1 - next(iter(choice))

        # stamping in the order of acceptance
        for port in sorted(choice, key=lambda number: ages[number]):
            header = flit_header(heads[port])
            header.kind = TYPE_DATA
            header.seq = self.window.stamp(header.domain)
            self.write_window(header, len(sent))
            link = choice[port]
            self.links[link].credits.take(egress_port(header.domain))
            sent.append((link, replace_header(heads[port], header)))
            accepted.append(port)

        # credit-only flit for pending totals
        if (self.credit_only_flits and not sent
                and self.release_totals.any_pending()):
            eligible = [number for number, link in enumerate(self.links)
                        if link.can_carry()]
            if eligible:
                link = eligible[0]
                header = Header(kind=TYPE_CREDIT)
                self.write_window(header, 0)
                sent.append((link, make_flit(header)))

        # channel and staging bookkeeping
        for link in self.links:
            link.busy = False
        for link, _ in sent:
            self.links[link].staging_free -= 1
            self.links[link].busy = True
        self.release_totals.group = 1 - self.release_totals.group
        return accepted, sent

    # returns from the partitions
    def slot_free(self, link):
        if self.links[link].staging_free >= STAGING_DEPTH:
            raise ProtocolError(f"link {link} returned a slot it never used")
        self.links[link].staging_free += 1

    def receive_header(self, link, header):
        for port in range(PORTS):
            self.links[link].credits.update(port, header.link_credit(port))
        if header.window_valid:
            return self.window.accept(header.window_domain, header.window_total)
        return None


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def costly(header):
    """A failed flit may have held data or a window total."""
    if header.kind == TYPE_DATA:
        return True
    return header.kind != TYPE_TRAINING and header.window_valid == 1


class Partition:
    """One link's core side: staging, header fill, CRC check and queues."""

    def __init__(self):
        self.staging = deque()
        self.receive = ReceiveQueues()
        self.rx_trained = True
        self.crc_errors = 0
        self.crc_run = 0
        self.fault = False

    def stage(self, flit):
        if len(self.staging) >= STAGING_DEPTH:
            raise ProtocolError("staging queue overflow")
        self.staging.append(flit)

    def transmit(self):
        """The next flit onto the link, and whether a staging slot freed."""
        if self.staging:
            header = flit_header(self.staging[0])
            flit = self.staging.popleft()
            freed = True
        else:
            header = Header(kind=TYPE_CREDIT)
            flit = 0
            freed = False
        header.link_credit_0 = self.receive.popped[0]
        header.link_credit_1 = self.receive.popped[1]
        header.rx_trained = 1 if self.rx_trained else 0
        return replace_header(flit, header), freed

    def receive_flit(self, flit):
        """Returns the header for the selector, or None if the flit ends here."""
        if not crc_ok(flit):
            self.crc_errors = min(self.crc_errors + 1, 255)
            self.crc_run += 1
            if self.crc_run >= CRC_ERROR_LIMIT:
                self.rx_trained = False
            if costly(flit_header(flit)):
                self.fault = True
            return None
        self.crc_run = 0
        header = flit_header(flit)
        if header.kind == TYPE_TRAINING:
            return None
        if header.kind == TYPE_DATA:
            self.receive.push(egress_port(header.domain), flit)
        return header


# ----------------------------------------------------------------------------
# Resequencer
# ----------------------------------------------------------------------------

class Resequencer:
    """One egress port: four domains with a 32-entry window each."""

    def __init__(self, port):
        self.port = port
        self.head = [0] * 4
        self.present = [dict() for _ in range(4)]
        self.protocol_errors = 0
        self.last_pick = 3

    def write(self, flit):
        header = flit_header(flit)
        if egress_port(header.domain) != self.port:
            raise ProtocolError(f"domain {header.domain} sent to port {self.port}")
        local = header.domain & 3
        offset = (header.seq - self.head[local]) % SEQ_MODULUS
        if offset >= WINDOW or header.seq in self.present[local]:
            self.protocol_errors = min(self.protocol_errors + 1, 0xFFFF)
            return False
        self.present[local][header.seq] = flit
        return True

    def release(self):
        """Releases one flit round-robin from the domain after the last pick."""
        for step in range(1, 5):
            local = (self.last_pick + step) % 4
            seq = self.head[local]
            if seq in self.present[local]:
                self.last_pick = local
                self.head[local] = (seq + 1) % SEQ_MODULUS
                return 4 * self.port + local, self.present[local].pop(seq)
        return None

    def address(self, domain, seq):
        return ((domain & 3) << 5) | (seq & (WINDOW - 1))
