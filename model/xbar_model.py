#!/usr/bin/env python3
"""Cycle-approximate reference model of the Doubs-XBAR slice and its line cards."""

import argparse
import collections
import heapq
import random
import sys

import xbar_cell as fmt

PORTS = 8
VOQ_SLOTS = 4
BUFFER_CELLS = 32
COUNT_MOD = 16
LC_COUNT_MOD = 256

# Registers as software reads them (interface document, Registers)
ID_VALUE = 0x5842_0002
COUNTER_MOD = 1 << 32
COUNTER_NAMES = ("rx_cell", "tx_cell", "crc_error", "hdr_error", "voq_drop", "lost_cell", "lane_error")

CORE_PS = 888
LANE_PS = 2000
SLOT_LANE_CYCLES = 4

# Slice latencies in core cycles, from the plan's pipeline and crossings
RX_LATENCY = 6          # last word on the pins to the ingress decision
GRANT_TO_WRITE = 5      # grant registered to word 0 in the output buffer
TAKE_TO_FIFO = 8        # egr_take to the whole cell visible in the tx FIFO
TX_FIFO_CELLS = 2
CREDIT_RETURN = 3       # output cell read to its arbiter credit
ECHO_WAIT = 1024        # reset end to the first echo that may end a resync

# Line card share of the VOQ loop, in ps
LC_WIRE_OUT = 50000
LC_TURN = 20000
LC_WIRE_IN = 55000
LC_BUFFER = 32


def mod(value, modulus=COUNT_MOD):
    return value % modulus


class Stats:
    def __init__(self):
        self.counters = collections.Counter()
        self.at_reset = collections.Counter()

    def count(self, name, port):
        self.counters[(name, port)] += 1

    def total(self, name):
        return sum(value for (key, _), value in self.counters.items() if key == name)

    # The registers run free from the last core reset and wrap at 32 bits, and
    # no access clears them, so software takes differences of reads. The
    # totals above still span resets, for the scenarios' checks.
    def read(self, name, port):
        if name not in COUNTER_NAMES:
            raise KeyError(name)
        return (self.counters[(name, port)] - self.at_reset[(name, port)]) % COUNTER_MOD

    def core_reset(self):
        self.at_reset = collections.Counter(self.counters)


class LineCard:
    """Saturated source and sink behind one port."""

    def __init__(self, port, rng, errors=None):
        self.port = port
        self.rng = rng
        self.errors = [] if errors is None else errors
        self.sent = [0] * PORTS
        self.freed = [0] * PORTS
        self.recv = 0
        self.ret = 0
        self.echo = False
        self.rotation = 0
        self.sequence = [0] * PORTS
        self.block_output = False
        self.hold_credit = False
        self.legacy_resync = False
        self.withheld = 0
        self.received_cells = []
        self.forced = collections.deque()
        self.offered = True

    def next_cell(self):
        sdest = self.rotation
        self.rotation = (self.rotation + 1) % PORTS
        if self.echo:
            return fmt.build_cell(fmt.ingress_header(fmt.TYPE_IDLE, ret=self.ret, recv=self.recv, resync=True)), None
        if self.forced:
            made = self.forced[0](self)
            if made is not None:
                self.forced.popleft()
                return made
        eligible = [dest for dest in range(PORTS) if mod(self.sent[dest] - self.freed[dest]) < VOQ_SLOTS]
        if self.offered and eligible:
            dest = self.rng.choice(eligible)
            sent = self.sent[sdest]
            self.sent[dest] += 1
            tag = (self.port, dest, self.sequence[dest])
            self.sequence[dest] += 1
            payload = bytes([self.port, dest]) + self.sequence[dest].to_bytes(4, "little")
            header = fmt.ingress_header(fmt.TYPE_DATA, dest=dest, sdest=sdest, sent=sent, ret=self.ret, recv=self.recv)
            return fmt.build_cell(header, payload), tag
        header = fmt.ingress_header(fmt.TYPE_IDLE, sdest=sdest, sent=self.sent[sdest], ret=self.ret, recv=self.recv)
        return fmt.build_cell(header), None

    def receive(self, cell, now):
        if cell is None or not fmt.crc_ok(cell):
            return
        header = fmt.parse_egress_header(fmt.cell_header(cell))
        if not header["check_ok"]:
            return
        if header["resync"]:
            received = fmt.parse_resync_payload(cell)
            for dest in range(PORTS):
                self.sent[dest] = header["freed"][dest] if self.legacy_resync else received[dest]
                self.freed[dest] = header["freed"][dest]
            self.echo = True
            return
        self.echo = False
        for dest in range(PORTS):
            self.freed[dest] = header["freed"][dest]
        gap = mod(header["sent"] - self.recv, LC_COUNT_MOD)
        if gap > LC_BUFFER:
            self.errors.append(f"ps {now}: line card {self.port} sees the egress sent count "
                               f"behind by {LC_COUNT_MOD - gap}")
            return
        self.recv += gap
        self.ret += gap
        if header["type"] == fmt.TYPE_DATA:
            self.recv = mod(self.recv + 1, LC_COUNT_MOD)
            self.received_cells.append((header["src"], cell[8:14]))
            if self.hold_credit:
                self.withheld += 1
            else:
                self.ret = mod(self.ret + 1, LC_COUNT_MOD)
        self.recv = mod(self.recv, LC_COUNT_MOD)
        self.ret = mod(self.ret, LC_COUNT_MOD)

    def release(self):
        self.ret = mod(self.ret + self.withheld, LC_COUNT_MOD)
        self.withheld = 0
        self.hold_credit = False

    def voq_view(self, dest):
        return mod(self.sent[dest] - self.freed[dest])


class Port:
    """Ingress and egress state of one port partition."""

    def __init__(self, index):
        self.index = index
        self.received = [0] * PORTS
        self.freed = [0] * PORTS
        self.synced = False
        self.egress_sent = 0
        self.egress_ret = 0
        self.tx_fifo = collections.deque()
        self.tx_inflight = 0
        self.last_take = -4
        self.rx_reset = False
        self.tx_reset = False
        self.wait_start = 0

    def reset_counts(self):
        self.received = [0] * PORTS
        self.freed = [0] * PORTS
        self.egress_sent = 0
        self.egress_ret = 0


class Slice:
    def __init__(self, seed=1, lc_credits=16, legacy=frozenset()):
        self.rng = random.Random(seed)
        self.cycle = 0
        self.events = []
        self.event_order = 0
        self.lc_credits = lc_credits
        self.legacy = set(legacy)
        self.stats = Stats()
        self.ports = [Port(port) for port in range(PORTS)]
        self.errors = []
        self.cards = [LineCard(port, random.Random(seed * 97 + port), self.errors) for port in range(PORTS)]
        for card in self.cards:
            card.legacy_resync = "freed_only" in self.legacy
        self.voq = [[collections.deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.granted = [[0] * PORTS for _ in range(PORTS)]
        self.credit = [BUFFER_CELLS] * PORTS
        self.grant = [None] * PORTS
        self.out_hold = [0] * PORTS
        self.in_hold = [0] * PORTS
        self.grant_ptr = [0] * PORTS
        self.accept_ptr = [0] * PORTS
        self.output_buffer = [collections.deque() for _ in range(PORTS)]
        self.buffer_used = [0] * PORTS
        self.rx_phase = [self.rng.randrange(LANE_PS) for _ in range(PORTS)]
        self.tx_phase = [self.rng.randrange(LANE_PS) for _ in range(PORTS)]
        self.measure_from = None
        self.carried = collections.Counter()
        self.slots = collections.Counter()
        self.max_voq = 0
        self.delivered = collections.defaultdict(list)
        for port in range(PORTS):
            self.schedule_rx_slot(port, 0)
            self.schedule_tx_slot(port, 0)

    # event queue keyed by core cycle

    def at(self, cycle, action, *args):
        self.event_order += 1
        heapq.heappush(self.events, (cycle, self.event_order, action, args))

    def ps_to_cycle(self, ps):
        return -(-ps // CORE_PS)

    def slot_time(self, phase, index):
        period, slot = divmod(index, fmt.SLOTS_PER_PERIOD)
        lane_cycle = period * fmt.MARKER_PERIOD + 1 + slot * SLOT_LANE_CYCLES
        return phase + lane_cycle * LANE_PS

    # line card to ingress

    def schedule_rx_slot(self, port, index):
        start = self.slot_time(self.rx_phase[port], index)
        self.at(self.ps_to_cycle(start - LC_WIRE_IN), self.line_card_slot, port, index)

    def line_card_slot(self, port, index):
        cell, tag = self.cards[port].next_cell()
        end = self.slot_time(self.rx_phase[port], index) + SLOT_LANE_CYCLES * LANE_PS
        self.at(self.ps_to_cycle(end) + RX_LATENCY, self.ingress_cell, port, cell, tag, index)
        self.schedule_rx_slot(port, index + 1)

    def ingress_cell(self, port_index, cell, tag, index):
        port = self.ports[port_index]
        self.count_slot("rx", port_index)
        if port.rx_reset or cell is None:
            return
        header = fmt.parse_ingress_header(fmt.cell_header(cell))
        if not header["check_ok"]:
            self.stats.count("hdr_error", port_index)
            return
        if not fmt.crc_ok(cell):
            self.stats.count("crc_error", port_index)
            if "crc_uses_header" in self.legacy and header["type"] == fmt.TYPE_DATA and port.synced:
                dest = header["dest"]
                port.received[dest] += 1
                port.freed[dest] += 1
            return
        if not port.synced:
            if header["resync"] and self.echo_wait_over(port):
                port.synced = True
                port.egress_sent = header["ret"] if "freed_only" in self.legacy else header["recv"]
                port.egress_ret = header["ret"]
            elif header["type"] == fmt.TYPE_DATA:
                self.stats.count("resync_drop", port_index)
            return
        if header["resync"]:
            return

        sdest = header["sdest"]
        gap = mod(header["sent"] - port.received[sdest])
        if gap > VOQ_SLOTS:
            self.errors.append(f"cycle {self.cycle}: port {port_index} sent count for {sdest} behind by {COUNT_MOD - gap}")
        elif gap:
            port.received[sdest] += gap
            port.freed[sdest] += gap
            self.stats.count("lost_cell", port_index)
        if mod(port.egress_sent - header["ret"], LC_COUNT_MOD) > self.lc_credits:
            self.errors.append(f"cycle {self.cycle}: port {port_index} returned count ahead of the egress")
        port.egress_ret = header["ret"]

        if header["type"] != fmt.TYPE_DATA:
            return
        dest = header["dest"]
        port.received[dest] += 1
        if mod(port.received[dest] - 1 - port.freed[dest]) >= VOQ_SLOTS:
            port.freed[dest] += 1
            self.stats.count("voq_drop", port_index)
            return
        queue = self.voq[port_index][dest]
        queue.append((tag, cell, self.cycle))
        self.max_voq = max(self.max_voq, len(queue))
        if len(queue) > VOQ_SLOTS:
            self.errors.append(f"cycle {self.cycle}: VOQ {port_index}->{dest} holds {len(queue)} cells")
        self.stats.count("rx_cell", port_index)
        self.count_carried("rx", port_index)

    # arbiter, crossbar and output buffer, once per core cycle

    def arbiter_cycle(self):
        accepted = [False] * PORTS
        next_grant = [None] * PORTS
        for source in range(PORTS):
            if self.in_hold[source]:
                self.in_hold[source] -= 1
                continue
            for step in range(PORTS):
                output = (self.accept_ptr[source] + step) % PORTS
                if self.grant[output] == source:
                    accepted[output] = True
                    self.accept_ptr[source] = (output + 1) % PORTS
                    self.grant_ptr[output] = (source + 1) % PORTS
                    self.granted[source][output] -= 1
                    self.start_transfer(source, output)
                    self.in_hold[source] = 3
                    self.out_hold[output] = 2
                    break
        for output in range(PORTS):
            source = self.grant[output]
            if source is not None and not accepted[output]:
                self.granted[source][output] -= 1
                self.credit[output] += 1
        for output in range(PORTS):
            if self.out_hold[output] and not accepted[output]:
                self.out_hold[output] -= 1
                continue
            if self.grant[output] is not None or self.out_hold[output] or self.credit[output] == 0:
                continue
            for step in range(PORTS):
                source = (self.grant_ptr[output] + step) % PORTS
                waiting = len(self.voq[source][output]) - self.granted[source][output]
                if waiting > 0 and self.in_hold[source] == 0:
                    next_grant[output] = source
                    self.granted[source][output] += 1
                    self.credit[output] -= 1
                    break
        self.grant = next_grant

    def start_transfer(self, source, output):
        tag, cell, _ = self.voq[source][output].popleft()
        self.at(self.cycle + 4, self.voq_free, source, output)
        self.at(self.cycle + GRANT_TO_WRITE + 3, self.buffer_write, output, source, tag, cell)

    def voq_free(self, source, output):
        self.ports[source].freed[output] += 1

    def buffer_write(self, output, source, tag, cell):
        self.output_buffer[output].append((source, tag, cell))
        self.buffer_used[output] += 1
        if self.buffer_used[output] > BUFFER_CELLS:
            self.errors.append(f"cycle {self.cycle}: output buffer {output} over-filled")

    # egress and tx FIFO

    def egress_cycle(self, port_index):
        port = self.ports[port_index]
        if port.tx_reset:
            return
        queued = len(port.tx_fifo) + port.tx_inflight
        buffer = self.output_buffer[port_index]
        credit_ok = mod(port.egress_sent - port.egress_ret, LC_COUNT_MOD) < self.lc_credits
        data_ready = port.synced and buffer and credit_ok
        if data_ready and queued < TX_FIFO_CELLS and self.cycle >= port.last_take + 4:
            source, tag, cell = buffer.popleft()
            port.last_take = self.cycle
            port.tx_inflight += 1
            self.at(self.cycle + 6 + CREDIT_RETURN, self.credit_return, port_index)
            self.at(self.cycle + 3, self.egress_header, port_index, source, tag, cell)
        elif not data_ready and queued < 1:
            port.tx_inflight += 1
            self.at(self.cycle + 4, self.egress_idle, port_index)

    def credit_return(self, output):
        self.buffer_used[output] -= 1
        self.credit[output] += 1

    def egress_header(self, port_index, source, tag, cell):
        port = self.ports[port_index]
        payload = cell[8:fmt.CRC_BYTES]
        freed = [mod(count) for count in port.freed]
        out = fmt.build_cell(fmt.egress_header(fmt.TYPE_DATA, src=source, freed=freed, sent=port.egress_sent), payload)
        port.egress_sent = mod(port.egress_sent + 1, LC_COUNT_MOD)
        self.at(self.cycle + TAKE_TO_FIFO - 3, self.tx_fifo_write, port_index, out, tag)

    def egress_idle(self, port_index):
        port = self.ports[port_index]
        freed = [mod(count) for count in port.freed]
        if port.synced:
            out = fmt.build_cell(fmt.egress_header(fmt.TYPE_IDLE, freed=freed, sent=port.egress_sent))
        else:
            received = [mod(count) for count in port.received]
            payload = b"" if "freed_only" in self.legacy else fmt.resync_payload(received)
            out = fmt.build_cell(fmt.egress_header(fmt.TYPE_IDLE, freed=freed, resync=True), payload)
        self.tx_fifo_write(port_index, out, None)

    def tx_fifo_write(self, port_index, cell, tag):
        port = self.ports[port_index]
        port.tx_inflight -= 1
        if port.tx_reset:
            return
        port.tx_fifo.append((self.cycle + 3, cell, tag))

    def schedule_tx_slot(self, port, index):
        start = self.slot_time(self.tx_phase[port], index)
        self.at(self.ps_to_cycle(start), self.tx_slot, port, index, start)

    def tx_slot(self, port_index, index, start):
        port = self.ports[port_index]
        self.count_slot("tx", port_index)
        if port.tx_fifo and port.tx_fifo[0][0] <= self.cycle and not port.tx_reset:
            _, cell, tag = port.tx_fifo.popleft()
            if tag is not None:
                self.count_carried("tx", port_index)
                self.stats.count("tx_cell", port_index)
            arrival = start + SLOT_LANE_CYCLES * LANE_PS + LC_WIRE_OUT
            self.at(self.ps_to_cycle(arrival), self.line_card_receive, port_index, cell, tag, arrival)
        self.schedule_tx_slot(port_index, index + 1)

    def line_card_receive(self, port_index, cell, tag, arrival):
        if tag is not None:
            self.delivered[(tag[0], port_index)].append(tag[2])
        self.at(self.cycle + self.ps_to_cycle(LC_TURN), self.cards[port_index].receive, cell, arrival)

    # throughput bookkeeping

    def count_slot(self, direction, port):
        if self.measure_from is not None and self.cycle >= self.measure_from:
            self.slots[(direction, port)] += 1

    def count_carried(self, direction, port):
        if self.measure_from is not None and self.cycle >= self.measure_from:
            self.carried[(direction, port)] += 1

    # resets

    def echo_wait_over(self, port):
        if port.rx_reset or port.tx_reset:
            return False
        return "no_echo_wait" in self.legacy or self.cycle - port.wait_start >= ECHO_WAIT

    def core_reset(self):
        self.stats.core_reset()
        for port in self.ports:
            port.reset_counts()
            port.synced = False
            port.tx_fifo.clear()
            port.wait_start = self.cycle
        for source in range(PORTS):
            for output in range(PORTS):
                self.voq[source][output].clear()
                self.granted[source][output] = 0
        self.credit = [BUFFER_CELLS] * PORTS
        self.grant = [None] * PORTS
        self.out_hold = [0] * PORTS
        self.in_hold = [0] * PORTS
        for output in range(PORTS):
            self.output_buffer[output].clear()
            self.buffer_used[output] = 0
        self.events = [event for event in self.events
                       if event[2] not in (self.voq_free, self.buffer_write, self.credit_return,
                                           self.egress_header, self.tx_fifo_write, self.egress_idle)]
        heapq.heapify(self.events)
        for port in self.ports:
            port.tx_inflight = 0

    def rx_reset(self, port_index, cycles):
        port = self.ports[port_index]
        port.rx_reset = True
        port.synced = False
        self.at(self.cycle + cycles, self.rx_release, port_index)

    def rx_release(self, port_index):
        self.ports[port_index].rx_reset = False
        self.ports[port_index].wait_start = self.cycle

    def tx_reset(self, port_index, cycles):
        port = self.ports[port_index]
        port.tx_reset = True
        port.synced = False
        port.tx_fifo.clear()
        port.egress_sent = 0
        port.egress_ret = 0
        self.at(self.cycle + cycles, self.tx_release, port_index)

    def tx_release(self, port_index):
        self.ports[port_index].tx_reset = False
        self.ports[port_index].wait_start = self.cycle

    # main loop

    def run(self, cycles, watch=None):
        end = self.cycle + cycles
        while self.cycle < end:
            while self.events and self.events[0][0] <= self.cycle:
                _, _, action, args = heapq.heappop(self.events)
                action(*args)
            self.arbiter_cycle()
            for port in range(PORTS):
                self.egress_cycle(port)
            if watch and self.cycle % 4 == 0:
                watch(self)
            self.cycle += 1

    def throughput(self):
        figures = {}
        for key, slots in self.slots.items():
            figures[key] = 100.0 * self.carried[key] / slots if slots else 0.0
        return figures

    def check_order(self):
        for key, sequence in self.delivered.items():
            if any(later <= earlier for earlier, later in zip(sequence, sequence[1:])):
                self.errors.append(f"cells from {key[0]} to {key[1]} out of order or repeated")


def over_committed(model):
    """VOQs whose line card may send more cells than there are free slots."""
    faults = []
    for port_index, port in enumerate(model.ports):
        card = model.cards[port_index]
        if not port.synced or card.echo:
            continue
        for dest in range(PORTS):
            stored = len(model.voq[port_index][dest])
            allowed = VOQ_SLOTS - card.voq_view(dest)
            if card.voq_view(dest) > VOQ_SLOTS or stored + allowed > VOQ_SLOTS:
                faults.append((port_index, dest, stored, card.voq_view(dest)))
    return faults


def run_workload(cycles=60000, warmup=10000, seed=1, lc_credits=32):
    model = Slice(seed=seed, lc_credits=lc_credits)
    for port in model.ports:
        port.synced = True
    model.run(warmup)
    model.measure_from = model.cycle
    model.run(cycles)
    model.check_order()
    return model


def block_output(model, output):
    model.cards[output].hold_credit = True


def settle(model, cycles=2500):
    for card in model.cards:
        card.offered = False
        card.release()
    model.run(cycles)


def scenario_rx_reset_full_voq(legacy=frozenset()):
    """Port 0's rx reset while its VOQ 3 is full behind a blocked output 3."""
    model = Slice(seed=3, lc_credits=32, legacy=legacy)
    for port in model.ports:
        port.synced = True
    block_output(model, 3)
    model.run(2500)
    before = len(model.voq[0][3])
    model.rx_reset(0, 40)
    faults = []
    model.run(1500, watch=lambda m: faults.extend(over_committed(m)))
    model.cards[3].release()
    model.run(1500, watch=lambda m: faults.extend(over_committed(m)))
    settle(model)
    return model, before, faults


def scenario_repeated_resync(legacy=frozenset()):
    """A core reset with output 3 blocked, so flagged cells arrive for a round trip."""
    model = Slice(seed=5, lc_credits=32, legacy=legacy)
    for port in model.ports:
        port.synced = True
    model.run(1500)
    block_output(model, 3)
    model.core_reset()
    faults = []
    model.run(2500, watch=lambda m: faults.extend(over_committed(m)))
    model.cards[3].release()
    model.run(1500, watch=lambda m: faults.extend(over_committed(m)))
    settle(model)
    return model, faults


def run_until(model, condition, limit):
    for _ in range(limit):
        if condition(model):
            return True
        model.run(1)
    return False


def scenario_resync_after_handshake(legacy=frozenset(), delay=60):
    """Port 0's second tx reset within a round trip of its first handshake, while echoes are in flight."""
    model = Slice(seed=9, lc_credits=32, legacy=legacy)
    for port in model.ports:
        port.synced = True
    model.run(2500)
    model.tx_reset(0, 20)
    faults = []
    done = run_until(model, lambda m: m.ports[0].synced, 3000)
    model.run(delay)
    echoing = model.cards[0].echo
    model.tx_reset(0, 20)
    model.run(2500, watch=lambda m: faults.extend(over_committed(m)))
    settle(model)
    if not done or not echoing:
        model.errors.append("scenario did not reach a handshake with echoes in flight")
    return model, faults


def corrupt_destination(card, dest_from, dest_to):
    """A data cell to dest_from whose destination reads dest_to with a good header check."""
    if card.voq_view(dest_from) >= VOQ_SLOTS:
        return None
    sdest = (card.rotation + PORTS - 1) % PORTS
    sent = card.sent[sdest]
    card.sent[dest_from] += 1
    header = fmt.ingress_header(fmt.TYPE_DATA, dest=dest_from, sdest=sdest, sent=sent, ret=card.ret, recv=card.recv)
    cell = fmt.build_cell(header, b"corrupted")
    bad_header = fmt.ingress_header(fmt.TYPE_DATA, dest=dest_to, sdest=sdest, sent=sent, ret=card.ret, recv=card.recv)
    return bad_header.to_bytes(8, "little") + cell[8:], None


def scenario_crc_corrupted_destination(legacy=frozenset()):
    """A cell for VOQ 2 arrives with destination 5, a good header check and a bad CRC-32."""
    model = Slice(seed=7, lc_credits=32, legacy=legacy)
    for port in model.ports:
        port.synced = True
    block_output(model, 5)
    model.run(2500)
    card = model.cards[1]
    card.forced.append(lambda line_card: corrupt_destination(line_card, 2, 5))
    faults = []
    model.run(1500, watch=lambda m: faults.extend(over_committed(m)))
    model.cards[5].release()
    model.run(1500, watch=lambda m: faults.extend(over_committed(m)))
    settle(model)
    return model, faults


def consistent(model):
    """After settling, every line card's view equals the slice's counts and the VOQs are empty."""
    wrong = []
    for port_index, port in enumerate(model.ports):
        card = model.cards[port_index]
        for dest in range(PORTS):
            if model.voq[port_index][dest]:
                wrong.append((port_index, dest, "VOQ not empty"))
            if mod(card.sent[dest]) != mod(port.received[dest]) or mod(card.freed[dest]) != mod(port.freed[dest]):
                wrong.append((port_index, dest, "credit views differ"))
    return wrong


def report_scenario(name, model, faults):
    drops = model.stats.total("voq_drop")
    wrong = consistent(model)
    verdict = "PASS" if not faults and not drops and not wrong and not model.errors else "FAIL"
    print(f"SCENARIO {name} {verdict} over_committed={len(faults)} voq_drops={drops} "
          f"inconsistent={len(wrong)} errors={len(model.errors)}")
    for line in model.errors[:3]:
        print(f"  {line}")
    return verdict == "PASS"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lc-credits", type=int, default=32, help="LC_CREDIT; 16 is too few for line rate")
    parser.add_argument("--legacy", action="store_true", help="also run the scenarios with the plan's first rules")
    args = parser.parse_args(argv)

    model = run_workload(args.cycles, args.warmup, args.seed, args.lc_credits)
    figures = model.throughput()
    lowest = min(figures.values())
    for direction in ("rx", "tx"):
        row = " ".join(f"{figures[(direction, port)]:6.2f}" for port in range(PORTS))
        print(f"{direction} throughput by port: {row}")
    print(f"errors: {len(model.errors)}, VOQ peak {model.max_voq}, voq drops {model.stats.total('voq_drop')}")
    print(f"FIGURE throughput_pct {lowest:.2f}")

    ok = not model.errors
    model, before, faults = scenario_rx_reset_full_voq()
    print(f"rx reset with VOQ 0->3 holding {before} cells")
    ok &= report_scenario("rx_reset_full_voq", model, faults)
    model, faults = scenario_repeated_resync()
    ok &= report_scenario("repeated_resync", model, faults)
    model, faults = scenario_crc_corrupted_destination()
    ok &= report_scenario("crc_corrupted_destination", model, faults)
    model, faults = scenario_resync_after_handshake()
    ok &= report_scenario("resync_after_handshake", model, faults)

    if args.legacy:
        for name, rule, scenario in (("rx_reset_full_voq", "freed_only", scenario_rx_reset_full_voq),
                                     ("crc_corrupted_destination", "crc_uses_header",
                                      scenario_crc_corrupted_destination),
                                     ("resync_after_handshake", "no_echo_wait",
                                      scenario_resync_after_handshake)):
            result = scenario(legacy={rule})
            report_scenario(f"{name}_with_{rule}", result[0], result[-1])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
