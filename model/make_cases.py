#!/usr/bin/env python3
"""Writes random test cases for the testbench's random run from the reference model.

Each line of a case is one step, 40 hex digits: operation (8 bits), port (8), gap (16),
address (16), aux (16), mask (32), data (64). The testbench reads the file with $readmemh.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dmr_model as model  # noqa: E402

OP_APB_WRITE = 0x01
OP_APB_CHECK = 0x02
OP_STORE = 0x03
OP_LOAD = 0x04
OP_FLIT = 0x05
OP_EXPECT = 0x06
OP_WAIT_DONE = 0x07
OP_WAIT = 0x08
OP_NEIGHBOURS = 0x09
OP_CREDITS_HOME = 0x0A
OP_STATUS = 0x0B
OP_CHECK_STATUS = 0x0C

PROC_AREA = 0
SOURCE_AREA = 512
RECEIVE_AREA = 1024
RING_AREA = 1536

UNMAPPED = [0x024, 0x028, 0x02C, 0x038, 0x03C, 0x05C, 0x06C, 0x070, 0x200, 0xFFC]


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.node = model.Node()
        self.steps = []

    def step(self, op, port=0, gap=0, addr=0, aux=0, mask=0, data=0):
        self.steps.append((op, port, gap, addr, aux, mask, data))

    # registers

    def write(self, addr, value):
        error = self.node.apb_write(addr, value)
        self.step(OP_APB_WRITE, addr=addr, aux=int(error) << 8, data=value)
        return error

    def check(self, addr):
        value, error = self.node.apb_read(addr)
        self.step(OP_APB_CHECK, addr=addr, aux=int(error) << 8, mask=0xFFFFFFFF, data=value)

    def random_register_access(self):
        rng = self.rng
        registers = sorted(model.MAPPED) + UNMAPPED
        addr = rng.choice(registers) | rng.choice([0, 0, 0, 1, 2, 3])
        base = addr & 0xFFC
        if rng.random() < 0.5 or base in (model.REG_RX_POP,):
            if base == model.REG_RX_POP and not self.node.status:
                self.write(addr, rng.getrandbits(32))
            else:
                self.check(addr)
            return
        if base == model.REG_TXD_PUSH:
            value = rng.choice([0, 2049, 4095]) | rng.getrandbits(1) << 16
        elif base == model.REG_CTRL:
            value = rng.getrandbits(1)
        elif base == model.REG_NODE:
            value = rng.getrandbits(4)
        elif model.REG_PROUTE <= base < model.REG_PROUTE + 20:
            value = rng.getrandbits(4)
        elif base == model.REG_RING_SIZE:
            value = rng.choice([0, 4, 12, 8 * rng.randrange(1, 257), 2056, 4095])
        elif base in (model.REG_RING_BASE, model.REG_TXD_SRC):
            value = rng.getrandbits(11)
        elif base == model.REG_TXD_DST:
            value = rng.getrandbits(16) & 0xF7FF
        elif base == model.REG_RX_LEVEL:
            value = rng.getrandbits(9)
        else:
            value = rng.getrandbits(32)
        self.write(addr, value)

    # memory

    def store(self, port, addr, gap=0):
        value = self.rng.getrandbits(64)
        self.node.memory[addr % model.MEMORY_WORDS] = value
        self.step(OP_STORE, port=port, gap=gap, addr=addr % model.MEMORY_WORDS, data=value)

    def load(self, port, addr, gap=0):
        value = self.node.memory[addr % model.MEMORY_WORDS]
        assert value is not None
        self.step(OP_LOAD, port=port, gap=gap, addr=addr % model.MEMORY_WORDS, data=value)

    def read_back(self, addresses):
        for index, addr in enumerate(sorted(set(a % model.MEMORY_WORDS for a in addresses))):
            if self.node.memory[addr] is not None:
                self.load(index % 4, addr)

    # links

    def send(self, in_port, flits, first_gap):
        for index, (data, side) in enumerate(flits):
            gap = first_gap if index == 0 else (self.rng.choice([0] * 6 + [1, 2]))
            self.step(OP_FLIT, port=in_port, gap=gap, aux=side, data=data)

    def expect(self, source, delivery):
        if delivery is None:
            return
        out_port, flits = delivery
        for data, side in flits:
            self.step(OP_EXPECT, port=out_port, addr=source, aux=side, data=data)

    # phases

    def bring_up(self):
        self.node_x = self.rng.randrange(4)
        self.node_y = self.rng.randrange(4)
        self.write(model.REG_NODE, self.node_x | self.node_y << 2)
        self.check(model.REG_ID)
        self.step(OP_NEIGHBOURS)
        self.write(model.REG_CTRL, 1)
        self.step(OP_WAIT, gap=40)
        self.step(OP_CREDITS_HOME)
        for addr in range(PROC_AREA, RECEIVE_AREA):
            self.store(addr % 4, addr)
        self.step(OP_WAIT_DONE)

    def configure(self):
        rng = self.rng
        for port in range(5):
            self.write(model.REG_PROUTE + 4 * port, 0)

        # the ring moves while no route leads into the local port, and a second try after the
        # routes is refused whenever one does
        size = 8 * rng.randrange(1, 33)
        base = RING_AREA + rng.randrange(0, (512 - size) // 8 + 1) * 8
        self.write(model.REG_RING_BASE, base)
        self.write(model.REG_RING_SIZE, size)

        free = [out for out in range(5) if not self.node.faces_off(out)]
        for port in rng.sample(range(5), 5):
            choices = [out for out in free if out != port]
            if choices and rng.random() < 0.7:
                out = rng.choice(choices)
                if not self.write(model.REG_PROUTE + 4 * port, 1 | out << 1):
                    free.remove(out)
            elif rng.random() < 0.3:
                self.write(model.REG_PROUTE + 4 * port, 1 | rng.randrange(8) << 1)
        if rng.random() < 0.5:
            self.write(model.REG_RING_BASE, base)
        if rng.random() < 0.5:
            self.write(model.REG_RING_SIZE, size)

    def traffic(self):
        rng = self.rng
        records = 0
        receive_next = RECEIVE_AREA
        touched = []

        # processors on their own words
        for port in range(4):
            area = PROC_AREA + 128 * port
            for _ in range(rng.randrange(30, 120)):
                addr = area + rng.randrange(128)
                gap = rng.choice([0] * 5 + [1, 2, 3])
                if rng.random() < 0.4:
                    self.store(port, addr, gap)
                else:
                    self.load(port, addr, gap)

        # packets and frames on the mesh inputs
        for in_port in range(4):
            for _ in range(rng.randrange(1, 5)):
                tag = rng.randrange(32)
                first_gap = rng.randrange(0, 12)
                if rng.random() < 0.6:
                    length = rng.randrange(1, 33)
                    words = length
                    if rng.random() < 0.15:
                        words = max(1, length + rng.choice([-3, -1, 1, 2]))
                    dst_x, dst_y = rng.randrange(4), rng.randrange(4)
                    route = self.node.xy_route(dst_x, dst_y)
                    if route == model.PORT_LOCAL and (records >= model.STATUS_DEPTH
                                                      or receive_next + words > RING_AREA):
                        dst_x = (dst_x + 1) % 4
                        route = self.node.xy_route(dst_x, dst_y)
                    addr = rng.randrange(model.MEMORY_WORDS)
                    if route == model.PORT_LOCAL:
                        addr = receive_next
                        receive_next += words
                        touched += range(addr, addr + words)
                        records += 1
                    head = model.head_word(dst_x, dst_y, rng.randrange(4), rng.randrange(4), addr,
                                           length)
                    payload = [rng.getrandbits(64) for _ in range(words)]
                    flits = [(head, model.side_bits(True, False, False, tag))]
                    flits += [(word, model.side_bits(False, index == words - 1, False, tag))
                              for index, word in enumerate(payload)]
                    self.send(in_port, flits, first_gap)
                    self.expect(in_port, self.node.packet(in_port, head, payload, tag))
                else:
                    length = rng.randrange(1, 25)
                    to_local = (self.node.route_enable[in_port]
                                and self.node.route_out[in_port] == model.PORT_LOCAL)
                    if to_local and records >= model.STATUS_DEPTH:
                        continue
                    if to_local:
                        records += 1
                        touched += [self.node.ring_pointer() + index for index in range(length)]
                    payload = [rng.getrandbits(64) for _ in range(length)]
                    flits = [(word, model.side_bits(index == 0, index == length - 1, True, tag))
                             for index, word in enumerate(payload)]
                    self.send(in_port, flits, first_gap)
                    self.expect(in_port, self.node.frame(in_port, payload, tag))

        # descriptors
        for _ in range(rng.randrange(0, 3)):
            class_bit = rng.getrandbits(1)
            length = rng.randrange(1, 65 if class_bit else 81)
            src = SOURCE_AREA + rng.randrange(512 - length)
            dst = rng.randrange(model.MEMORY_WORDS) | rng.randrange(4) << 12 | rng.randrange(4) << 14
            tag = rng.randrange(32)
            self.write(model.REG_TXD_SRC, src)
            self.write(model.REG_TXD_DST, dst)
            value = length | class_bit << 16 | tag << 20
            error = self.node.apb_write(model.REG_TXD_PUSH, value)
            # the block may leave before the push completes, so its flits are expected first
            for delivery in self.node.push(class_bit, length, tag):
                self.expect(model.PORT_LOCAL, delivery)
            self.step(OP_APB_WRITE, addr=model.REG_TXD_PUSH, aux=int(error) << 8, data=value)

        self.step(OP_WAIT_DONE)
        self.step(OP_WAIT, gap=20)

        # results
        for addr in (model.REG_WRONG_WAY, model.REG_FRAME_DROP, model.REG_RING_PTR,
                     model.REG_TX_STATUS, model.REG_HELD):
            self.check(addr)
        for record in self.node.status:
            self.step(OP_STATUS, data=record)
        self.step(OP_CHECK_STATUS, aux=int(self.node.overflow))
        self.node.status = []
        self.node.overflow = False
        self.read_back(touched)
        self.read_back(range(PROC_AREA, PROC_AREA + 512, 3))
        self.read_back(range(SOURCE_AREA, SOURCE_AREA + 512, 2))
        self.step(OP_WAIT_DONE)
        self.step(OP_CREDITS_HOME)
        self.write(model.REG_WRONG_WAY, 0)
        self.write(model.REG_FRAME_DROP, 0)

    def build(self, phases):
        self.bring_up()
        for _ in range(30):
            self.random_register_access()
        for _ in range(phases):
            self.configure()
            self.traffic()

    def hex_lines(self):
        for op, port, gap, addr, aux, mask, data in self.steps:
            yield (f"{op:02x}{port:02x}{gap:04x}{addr:04x}{aux:04x}{mask & 0xFFFFFFFF:08x}"
                   f"{data & 0xFFFFFFFFFFFFFFFF:016x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--phases", type=int, default=3)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    case = Case(arguments.seed)
    case.build(arguments.phases)
    with arguments.output.open("w") as handle:
        handle.write(f"// generated by model/make_cases.py --seed {arguments.seed} "
                     f"--phases {arguments.phases}; do not edit\n")
        for line in case.hex_lines():
            handle.write(line + "\n")
    print(f"{arguments.output}: {len(case.steps)} steps")


if __name__ == "__main__":
    main()
