#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

# SIZES AND CODES
QTY_LIMIT = 1 << 20
FIELD_MAX = (1 << 32) - 1
TAG_MASK = (1 << 24) - 1

TYPE_SINGLE = 1
TYPE_SPREAD = 2
SIDE_BUY = 0
SIDE_SELL = 1

REASON_NONE = 0
REASON_BAD_TYPE = 1
REASON_RESERVED = 2
REASON_BAD_QTY = 3
REASON_SAME_SLOT = 4
REASON_KILLED = 5
REASON_SIDE_LIMIT = 6
REASON_NET_LIMIT = 7
REASON_PARITY = 8

DESC_RESERVED_SINGLE = 0xffffffe0fffff00000000000ff000000
DESC_RESERVED_SPREAD = 0xffffffe0f000f00000000000ff000000
EXE_RESERVED = 0xffffffffffecfff00000f000
EXE_FILL = 1
EXE_CANCEL = 2

# COUNTERS AND ALARM BITS
COUNT_ORDERS_LANE0 = 0
COUNT_ORDERS_LANE1 = 1
COUNT_PASSED = 2
COUNT_REJECTED = 3
COUNT_REPORTS_TAKEN = 4
COUNT_REPORTS_DROPPED = 5
COUNT_SATURATIONS = 6
COUNT_PARITY_ERRORS = 7

ALARM_SATURATION = 1 << 0
ALARM_PARITY = 1 << 1
ALARM_BAD_REPORT = 1 << 2

# ISSUE ORDER OF SOURCES WITHIN ONE ARRIVAL CYCLE
SOURCE_LANE0 = 0
SOURCE_LANE1 = 1
SOURCE_REPORTS = 2
SOURCE_SERVICE = 3


def slot_bank(slot):
    return slot & 0x7


def slot_sub_bank(slot):
    return (slot >> 3) & 0x1


def slot_row(slot):
    return (slot >> 4) & 0xff


def limit_word(long_limit, short_limit, net_limit):
    limits = long_limit | (short_limit << 20) | (net_limit << 40)
    return limits | (parity(limits) << 60)


def parity(value):
    return bin(value & ((1 << 60) - 1)).count("1") & 1


def decision_word(tag, passed, failed_leg, reason):
    return (tag & TAG_MASK) | (int(passed) << 24) | (failed_leg << 25) | (reason << 26)


def descriptor(tag, order_type, side, qty, slot_a, slot_b=0):
    return ((tag & TAG_MASK)
            | (qty << 32)
            | (slot_a << 64)
            | (slot_b << 80)
            | (order_type << 96)
            | (side << 100))


def report_data(slot, qty, kind, side):
    return slot | (qty << 16) | (kind << 48) | (side << 52)


@dataclass
class Leg:
    slot: int
    side: int
    qty: int


@dataclass
class Slot:
    filled_long: int = 0
    filled_short: int = 0
    working_buy: int = 0
    working_sell: int = 0
    limits: int = 0

    def positions(self):
        return (self.filled_long, self.filled_short, self.working_buy, self.working_sell)


def decode(desc, kill):
    order_type = (desc >> 96) & 0xf
    qty = (desc >> 32) & 0xffffffff
    slot_a = (desc >> 64) & 0xfff
    slot_b = (desc >> 80) & 0xfff
    side = (desc >> 100) & 1

    if order_type not in (TYPE_SINGLE, TYPE_SPREAD):
        return REASON_BAD_TYPE, []
    reserved = DESC_RESERVED_SINGLE if order_type == TYPE_SINGLE else DESC_RESERVED_SPREAD
    if desc & reserved:
        return REASON_RESERVED, []
    if qty == 0 or qty >= QTY_LIMIT:
        return REASON_BAD_QTY, []
    if order_type == TYPE_SPREAD and slot_a == slot_b:
        return REASON_SAME_SLOT, []
    if kill:
        return REASON_KILLED, []

    legs = [Leg(slot_a, side, qty)]
    if order_type == TYPE_SPREAD:
        legs.append(Leg(slot_b, side ^ 1, qty))
    return REASON_NONE, legs


def leg_checks(slot, side, qty):
    """Side and net sums of a leg, exact; the bank needs 35-bit signed to hold them."""
    fl, fs, wb, ws = slot.positions()
    long_limit = slot.limits & 0xfffff
    short_limit = (slot.limits >> 20) & 0xfffff
    net_limit = (slot.limits >> 40) & 0xfffff
    if side == SIDE_BUY:
        side_ok = fl + wb + qty <= long_limit
        net_ok = fl - fs + wb + qty <= net_limit and fs - fl + ws <= net_limit
    else:
        side_ok = fs + ws + qty <= short_limit
        net_ok = fs - fl + ws + qty <= net_limit and fl - fs + wb <= net_limit
    return side_ok, net_ok


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leg_checks_wrapped(slot, side, qty, bits):
    """The same checks in two's complement of the given width, to find where a narrow adder wraps."""
    fl, fs, wb, ws = slot.positions()
    long_limit = slot.limits & 0xfffff
    short_limit = (slot.limits >> 20) & 0xfffff
    net_limit = (slot.limits >> 40) & 0xfffff
    w = lambda value: wrap_signed(value, bits)
    if side == SIDE_BUY:
        side_ok = w(fl + wb + qty) <= long_limit
        net_ok = w(fl - fs + wb + qty) <= net_limit and w(fs - fl + ws) <= net_limit
    else:
        side_ok = w(fs + ws + qty) <= short_limit
        net_ok = w(fs - fl + ws + qty) <= net_limit and w(fl - fs + wb) <= net_limit
    return side_ok, net_ok


@dataclass
class Engine:
    slots: dict = field(default_factory=dict)
    kill: bool = True
    alarm: int = 0
    counters: list = field(default_factory=lambda: [0] * 8)

    def slot(self, number):
        return self.slots.setdefault(number, Slot())

    # MAINTENANCE
    def load_limits(self, number, long_limit, short_limit, net_limit):
        self.slot(number).limits = limit_word(long_limit, short_limit, net_limit)

    def load_limit_raw(self, number, word):
        self.slot(number).limits = word & ((1 << 64) - 1)

    def load_positions(self, number, filled_long, filled_short, working_buy, working_sell):
        s = self.slot(number)
        s.filled_long, s.filled_short = filled_long, filled_short
        s.working_buy, s.working_sell = working_buy, working_sell

    def read_slot(self, number):
        s = self.slot(number)
        return s.positions() + (s.limits,)

    def write_control(self, value):
        self.kill = bool(value & 1)

    # LEGS
    def execute_leg(self, leg):
        """Returns (pass, reason) and reserves the quantity of a passing leg."""
        s = self.slot(leg.slot)
        stored_parity = (s.limits >> 60) & 1
        if stored_parity != parity(s.limits):
            self.alarm |= ALARM_PARITY
            self.counters[COUNT_PARITY_ERRORS] += 1
            return False, REASON_PARITY

        side_ok, net_ok = leg_checks(s, leg.side, leg.qty)
        if not side_ok:
            return False, REASON_SIDE_LIMIT
        if not net_ok:
            return False, REASON_NET_LIMIT

        if leg.side == SIDE_BUY:
            s.working_buy += leg.qty
        else:
            s.working_sell += leg.qty
        return True, REASON_NONE

    def release(self, leg):
        s = self.slot(leg.slot)
        hit = [False]
        if leg.side == SIDE_BUY:
            s.working_buy = self.saturate(s.working_buy - leg.qty, hit)
        else:
            s.working_sell = self.saturate(s.working_sell - leg.qty, hit)
        self.count_saturation(hit)

    def saturate(self, value, hit):
        if value < 0:
            hit[0] = True
            return 0
        if value > FIELD_MAX:
            hit[0] = True
            return FIELD_MAX
        return value

    def count_saturation(self, hit):
        # One event per request, however many of its fields saturate, as one status bit is raised per cycle.
        if hit[0]:
            self.alarm |= ALARM_SATURATION
            self.counters[COUNT_SATURATIONS] += 1

    # ORDERS
    def decide(self, lane, desc, legs_done=None):
        """Full decision of one order. legs_done, when given, holds results already executed in issue order."""
        self.counters[COUNT_ORDERS_LANE0 + lane] += 1
        tag = desc & TAG_MASK
        reason, legs = decode(desc, self.kill)
        if reason != REASON_NONE:
            self.counters[COUNT_REJECTED] += 1
            return decision_word(tag, False, 0, reason)

        results = legs_done if legs_done is not None else [self.execute_leg(leg) for leg in legs]
        if all(passed for passed, _ in results):
            self.counters[COUNT_PASSED] += 1
            return decision_word(tag, True, 0, REASON_NONE)

        self.counters[COUNT_REJECTED] += 1
        if len(legs) == 2 and results[0][0] != results[1][0]:
            failed_leg = 0 if not results[0][0] else 1
            self.release(legs[1 - failed_leg])
            return decision_word(tag, False, failed_leg, results[failed_leg][1])
        return decision_word(tag, False, 0, results[0][1])

    def order(self, lane, desc):
        return self.decide(lane, desc)

    # EXECUTION REPORTS
    def report(self, data):
        slot = data & 0xfff
        qty = (data >> 16) & 0xfffff
        kind = (data >> 48) & 0x3
        side = (data >> 52) & 1
        if data & EXE_RESERVED or kind not in (EXE_FILL, EXE_CANCEL) or qty == 0:
            self.alarm |= ALARM_BAD_REPORT
            self.counters[COUNT_REPORTS_DROPPED] += 1
            return False

        self.counters[COUNT_REPORTS_TAKEN] += 1
        s = self.slot(slot)
        hit = [False]
        if side == SIDE_BUY:
            s.working_buy = self.saturate(s.working_buy - qty, hit)
            if kind == EXE_FILL:
                s.filled_long = self.saturate(s.filled_long + qty, hit)
        else:
            s.working_sell = self.saturate(s.working_sell - qty, hit)
            if kind == EXE_FILL:
                s.filled_short = self.saturate(s.filled_short + qty, hit)
        self.count_saturation(hit)
        return True

    # SAME-CYCLE ARRIVALS
    def same_cycle(self, orders, report=None):
        """Orders handed over in one cycle with both lanes idle, and a report accepted at least three cycles
        earlier. Every leg issues before any release of the batch, lane 0 legs A and B first, then lane 1,
        because a release enters the bank as a service request about six cycles after its leg."""
        if report is not None:
            self.report(report)
        pending = []
        for lane, desc in sorted(orders):
            reason, legs = decode(desc, self.kill)
            results = [self.execute_leg(leg) for leg in legs] if reason == REASON_NONE else None
            pending.append((lane, desc, results))

        decisions = {}
        for lane, desc, results in pending:
            decisions[lane] = self.decide(lane, desc, results)
        return decisions


def issue_order(requests):
    """Issue order of one sub-bank: oldest arrival first, ties lane 0, lane 1, reports, service.
    requests holds (arrival_cycle, source, position_in_source, payload)."""
    return [payload for _, _, _, payload in sorted(requests, key=lambda r: (r[0], r[1], r[2]))]


# SELF-TEST
def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got:#x}, expected {want:#x}")

    slot = 0x012
    other = 0x01a
    engine = Engine()
    engine.write_control(0)
    engine.load_limits(slot, 100, 50, 80)
    engine.load_limits(other, 100, 100, 100)

    # single legs near the limits
    expect("buy 80 passes", engine.order(0, descriptor(1, TYPE_SINGLE, SIDE_BUY, 80, slot)), 0x01000001)
    expect("buy 21 over long", engine.order(0, descriptor(2, TYPE_SINGLE, SIDE_BUY, 21, slot)), 0x18000002)
    expect("buy 20 over net", engine.order(1, descriptor(3, TYPE_SINGLE, SIDE_BUY, 20, slot)), 0x1c000003)
    expect("sell 50 passes", engine.order(1, descriptor(4, TYPE_SINGLE, SIDE_SELL, 50, slot)), 0x01000004)
    expect("positions after legs", engine.slot(slot).working_buy << 32 | engine.slot(slot).working_sell, 80 << 32 | 50)

    # decode rejects
    expect("bad type", engine.order(0, descriptor(5, 3, SIDE_BUY, 1, slot)), 0x04000005)
    expect("reserved bit", engine.order(0, descriptor(6, TYPE_SINGLE, SIDE_BUY, 1, slot) | 1 << 127), 0x08000006)
    expect("slot B in a single", engine.order(0, descriptor(7, TYPE_SINGLE, SIDE_BUY, 1, slot, 1)), 0x08000007)
    expect("zero quantity", engine.order(0, descriptor(8, TYPE_SINGLE, SIDE_BUY, 0, slot)), 0x0c000008)
    expect("quantity 2^20", engine.order(0, descriptor(9, TYPE_SINGLE, SIDE_BUY, 1 << 20, slot)), 0x0c000009)
    expect("spread on one slot", engine.order(0, descriptor(10, TYPE_SPREAD, SIDE_BUY, 1, slot, slot)), 0x1000000a)

    # spread whose leg B fails: leg A reservation released
    expect("spread leg B fails", engine.order(0, descriptor(11, TYPE_SPREAD, SIDE_BUY, 30, other, slot)), 0x1a00000b)
    expect("leg A released", engine.slot(other).working_buy, 0)
    third = 0x0a5
    engine.load_limits(third, 100, 100, 100)
    expect("spread passes", engine.order(0, descriptor(12, TYPE_SPREAD, SIDE_SELL, 20, other, third)), 0x0100000c)
    expect("spread reserved", engine.slot(other).working_sell << 32 | engine.slot(third).working_buy, 20 << 32 | 20)

    # fills, cancels and saturation
    engine.report(report_data(slot, 30, EXE_FILL, SIDE_BUY))
    expect("fill moves working", engine.slot(slot).filled_long << 32 | engine.slot(slot).working_buy, 30 << 32 | 50)
    engine.report(report_data(slot, 90, EXE_CANCEL, SIDE_BUY))
    expect("cancel saturates at zero", engine.slot(slot).working_buy, 0)
    expect("saturation counted", engine.counters[COUNT_SATURATIONS], 1)
    expect("bad report dropped", int(engine.report(report_data(slot, 0, EXE_FILL, SIDE_BUY))), 0)

    # kill switch
    engine.write_control(1)
    expect("killed", engine.order(1, descriptor(13, TYPE_SINGLE, SIDE_BUY, 1, slot)), 0x1400000d)
    engine.write_control(0)

    # parity error fails the leg and releases the other leg of a spread
    engine.load_limit_raw(slot, limit_word(100, 50, 80) ^ (1 << 60))
    expect("parity", engine.order(0, descriptor(14, TYPE_SINGLE, SIDE_SELL, 1, slot)), 0x2000000e)
    expect("parity leg B", engine.order(0, descriptor(15, TYPE_SPREAD, SIDE_BUY, 5, other, slot)), 0x2200000f)
    expect("parity spread released", engine.slot(other).working_buy, 0)

    # full fields: a 34-bit signed adder would wrap to a pass here
    engine.load_limits(slot, 1000, 1000, 1000)
    engine.load_positions(slot, FIELD_MAX, 0, FIELD_MAX, 0)
    expect("no wrap on full fields", engine.order(0, descriptor(16, TYPE_SINGLE, SIDE_BUY, 2, slot)), 0x18000010)
    if leg_checks_wrapped(engine.slot(slot), SIDE_BUY, 2, 34) != (True, True):
        failures.append("34-bit sums were expected to wrap on full fields")
    if leg_checks_wrapped(engine.slot(slot), SIDE_BUY, 2, 35) != leg_checks(engine.slot(slot), SIDE_BUY, 2):
        failures.append("35-bit sums differ from exact sums")

    # same-cycle pair with room for one: lane 0 first
    engine.load_positions(other, 0, 0, 0, 0)
    engine.load_limits(other, 100, 100, 100)
    pair = engine.same_cycle([(1, descriptor(17, TYPE_SINGLE, SIDE_BUY, 100, other)),
                              (0, descriptor(18, TYPE_SINGLE, SIDE_BUY, 100, other))])
    expect("lane 0 of pair", pair[0], 0x01000012)
    expect("lane 1 of pair", pair[1], 0x18000011)

    # issue order by arrival, then lane
    order = issue_order([(3, SOURCE_LANE1, 0, "lane1"), (2, SOURCE_SERVICE, 0, "release"),
                         (3, SOURCE_LANE0, 0, "lane0"), (3, SOURCE_REPORTS, 0, "fill")])
    if order != ["release", "lane0", "lane1", "fill"]:
        failures.append(f"issue order: {order}")

    for line in failures:
        print("FAIL", line)
    print("ptr_model self-test:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_test())
