"""Transfer-level reference model of the data-memory router node."""

MEMORY_WORDS = 2048
MAX_PACKET_WORDS = 32
MAX_BLOCK_WORDS = 2048
STATUS_DEPTH = 4
DESCRIPTOR_DEPTH = 4

PORT_N, PORT_E, PORT_S, PORT_W, PORT_LOCAL = range(5)
PORT_NAMES = ("n", "e", "s", "w", "local")

SIDE_HEAD = 0x01
SIDE_TAIL = 0x02
SIDE_PERSISTENT = 0x04

ID_VALUE = 0x444D5201

REG_ID = 0x000
REG_CTRL = 0x004
REG_NODE = 0x008
REG_HELD = 0x00C
REG_PROUTE = 0x010
REG_WRONG_WAY = 0x030
REG_FRAME_DROP = 0x034
REG_TXD_SRC = 0x040
REG_TXD_DST = 0x044
REG_TXD_PUSH = 0x048
REG_TX_STATUS = 0x04C
REG_RING_BASE = 0x050
REG_RING_SIZE = 0x054
REG_RING_PTR = 0x058
REG_RX_STATUS = 0x060
REG_RX_POP = 0x064
REG_RX_LEVEL = 0x068

READ_ONLY = {REG_ID, REG_HELD, REG_TX_STATUS, REG_RING_PTR, REG_RX_STATUS}
WRITE_ONLY = {REG_TXD_PUSH, REG_RX_POP}
MAPPED = {REG_ID, REG_CTRL, REG_NODE, REG_HELD, REG_WRONG_WAY, REG_FRAME_DROP, REG_TXD_SRC,
          REG_TXD_DST, REG_TXD_PUSH, REG_TX_STATUS, REG_RING_BASE, REG_RING_SIZE, REG_RING_PTR,
          REG_RX_STATUS, REG_RX_POP, REG_RX_LEVEL} | {REG_PROUTE + 4 * i for i in range(5)}


def side_bits(head, tail, persistent, tag):
    side = (tag & 0x1F) << 3
    if head:
        side |= SIDE_HEAD
    if tail:
        side |= SIDE_TAIL
    if persistent:
        side |= SIDE_PERSISTENT
    return side


def head_word(dst_x, dst_y, src_x, src_y, addr, length):
    return (dst_x | dst_y << 2 | src_x << 4 | src_y << 6 | (addr % MEMORY_WORDS) << 8
            | (length & 0x3F) << 19)


def status_record(class_bit, src_x, src_y, tag, length, error):
    return (1 | class_bit << 1 | src_x << 2 | src_y << 4 | (tag & 0x1F) << 6
            | (length & 0xFFF) << 11 | int(error) << 23)


class Node:
    """One node, from reset."""

    def __init__(self):
        self.memory = [None] * MEMORY_WORDS
        self.reset_clk()

    def reset_clk(self):
        self.enable = False
        self.node_x = 0
        self.node_y = 0
        self.route_enable = [False] * 5
        self.route_out = [0] * 5
        self.wrong_way = 0
        self.frame_drop = 0
        self.txd_src = 0
        self.txd_dst = 0
        self.ring_base = 0
        self.ring_size = MEMORY_WORDS
        self.ring_offset = 0
        self.status = []
        self.overflow = False

    # routing

    def xy_route(self, dst_x, dst_y):
        if dst_x > self.node_x:
            return PORT_E
        if dst_x < self.node_x:
            return PORT_W
        if dst_y > self.node_y:
            return PORT_N
        if dst_y < self.node_y:
            return PORT_S
        return PORT_LOCAL

    def faces_off(self, port):
        return ((port == PORT_W and self.node_x == 0) or (port == PORT_E and self.node_x == 3)
                or (port == PORT_S and self.node_y == 0) or (port == PORT_N and self.node_y == 3))

    def route_refused(self, in_port, value):
        if not value & 1:
            return False
        out = (value >> 1) & 7
        if out > 4 or out == in_port or self.faces_off(out):
            return True
        return any(self.route_enable[j] and self.route_out[j] == out
                   for j in range(5) if j != in_port)

    def route_into_local(self):
        return any(self.route_enable[port] and self.route_out[port] == PORT_LOCAL
                   for port in range(PORT_LOCAL))

    # registers

    def ring_pointer(self):
        return (self.ring_base + self.ring_offset) % MEMORY_WORDS

    def apb_read(self, addr):
        """Returns (value, pslverr) of a read with no frame in flight."""
        addr &= 0xFFC
        if addr not in MAPPED or addr in WRITE_ONLY:
            return 0, True
        if addr == REG_ID:
            return ID_VALUE, False
        if addr == REG_CTRL:
            return int(self.enable), False
        if addr == REG_NODE:
            return self.node_x | self.node_y << 2, False
        if addr == REG_HELD:
            return 0, False
        if REG_PROUTE <= addr < REG_PROUTE + 20:
            port = (addr - REG_PROUTE) // 4
            return int(self.route_enable[port]) | self.route_out[port] << 1, False
        if addr == REG_WRONG_WAY:
            return min(self.wrong_way, 0xFFFF), False
        if addr == REG_FRAME_DROP:
            return min(self.frame_drop, 0xFFFF), False
        if addr == REG_TXD_SRC:
            return self.txd_src, False
        if addr == REG_TXD_DST:
            return self.txd_dst, False
        if addr == REG_TX_STATUS:
            return 0, False
        if addr == REG_RING_BASE:
            return self.ring_base, False
        if addr == REG_RING_SIZE:
            return self.ring_size, False
        if addr == REG_RING_PTR:
            return self.ring_pointer(), False
        if addr == REG_RX_STATUS:
            return (self.status[0] if self.status else 0), False
        if addr == REG_RX_LEVEL:
            return len(self.status) | int(self.overflow) << 8, False
        raise AssertionError(hex(addr))

    def apb_write(self, addr, value):
        """Applies a write with no frame in flight and returns pslverr. Pushes return their flits
        through push()."""
        addr &= 0xFFC
        value &= 0xFFFFFFFF
        # from release 1.3, no ring move while a route into the local port is enabled
        if addr in (REG_RING_BASE, REG_RING_SIZE) and self.route_into_local():
            return True
        if addr not in MAPPED or addr in READ_ONLY:
            return True
        if addr == REG_CTRL:
            if value & 1:
                self.enable = True
                return False
            return self.enable
        if addr == REG_NODE:
            if self.enable or any(self.route_enable):
                return True
            self.node_x = value & 3
            self.node_y = (value >> 2) & 3
            return False
        if REG_PROUTE <= addr < REG_PROUTE + 20:
            port = (addr - REG_PROUTE) // 4
            if self.route_refused(port, value):
                return True
            self.route_enable[port] = bool(value & 1)
            self.route_out[port] = (value >> 1) & 7
            return False
        if addr == REG_WRONG_WAY:
            self.wrong_way = 0
            return False
        if addr == REG_FRAME_DROP:
            self.frame_drop = 0
            return False
        if addr == REG_TXD_SRC:
            self.txd_src = value & 0x7FF
            return False
        if addr == REG_TXD_DST:
            self.txd_dst = value & 0xF7FF
            return False
        if addr == REG_TXD_PUSH:
            length = value & 0xFFF
            return length == 0 or length > MAX_BLOCK_WORDS
        if addr == REG_RING_BASE:
            self.ring_base = value & 0x7FF
            self.ring_offset = 0
            return False
        if addr == REG_RING_SIZE:
            size = value & 0xFFF
            if size == 0 or size % 8 or size > MEMORY_WORDS:
                return True
            self.ring_size = size
            self.ring_offset = 0
            return False
        if addr == REG_RX_POP:
            if not self.status:
                return True
            self.status.pop(0)
            return False
        if addr == REG_RX_LEVEL:
            if value & 0x100:
                self.overflow = False
            return False
        raise AssertionError(hex(addr))

    # receive channel

    def push_status(self, record):
        if len(self.status) >= STATUS_DEPTH:
            self.overflow = True
        else:
            self.status.append(record)

    def receive_packet(self, head, payload, tag):
        addr = (head >> 8) & 0x7FF
        length = (head >> 19) & 0x3F
        for index, word in enumerate(payload):
            self.memory[(addr + index) % MEMORY_WORDS] = word
        self.push_status(status_record(0, (head >> 4) & 3, (head >> 6) & 3, tag, len(payload),
                                       len(payload) != length))

    def receive_frame(self, payload, tag):
        for word in payload:
            self.memory[self.ring_pointer()] = word
            self.ring_offset = (self.ring_offset + 1) % self.ring_size
        self.push_status(status_record(1, 0, 0, tag, len(payload), False))

    # router

    def packet(self, in_port, head, payload, tag):
        """A wormhole packet entering on in_port. Returns (out_port, flits) or None."""
        route = self.xy_route(head & 3, (head >> 2) & 3)
        flits = [(head, side_bits(True, False, False, tag))]
        flits += [(word, side_bits(False, index == len(payload) - 1, False, tag))
                  for index, word in enumerate(payload)]
        if route == in_port:
            self.wrong_way += 1
            return None
        if route == PORT_LOCAL:
            self.receive_packet(head, payload, tag)
            return None
        return route, flits

    def frame(self, in_port, payload, tag):
        """A persistent frame entering on in_port. Returns (out_port, flits) or None."""
        flits = [(word, side_bits(index == 0, index == len(payload) - 1, True, tag))
                 for index, word in enumerate(payload)]
        if not self.route_enable[in_port]:
            self.frame_drop += 1
            return None
        route = self.route_out[in_port]
        if route == PORT_LOCAL:
            self.receive_frame(payload, tag)
            return None
        return route, flits

    # transmit channel

    def push(self, class_bit, length, tag):
        """A descriptor push from TXD_SRC and TXD_DST. Returns a list of (out_port, flits)."""
        src = self.txd_src
        dst_addr = self.txd_dst & 0x7FF
        dst_x = (self.txd_dst >> 12) & 3
        dst_y = (self.txd_dst >> 14) & 3
        words = [self.memory[(src + index) % MEMORY_WORDS] for index in range(length)]
        if None in words:
            raise ValueError("descriptor reads memory that was never written")
        if class_bit:
            result = self.frame(PORT_LOCAL, words, tag)
            return [result] if result else []
        deliveries = []
        for first in range(0, length, MAX_PACKET_WORDS):
            chunk = words[first:first + MAX_PACKET_WORDS]
            head = head_word(dst_x, dst_y, self.node_x, self.node_y, dst_addr + first, len(chunk))
            result = self.packet(PORT_LOCAL, head, chunk, tag)
            if result:
                deliveries.append(result)
        return deliveries
