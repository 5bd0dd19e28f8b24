import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lpm_model import (IPV4, IPV6, KIND_OUTSIDE, KIND_ROOT_INVALID, KIND_ROOT_RESULT,
                       KIND_WALK_DEFAULT, KIND_WALK_EXTERNAL, KIND_WALK_INTERNAL,
                       REG_ID, REG_REVISION, Forwarding, Placement, Prefix, ResetEpoch,
                       read_constant, request_tag)

DEFAULTS = {IPV4: 0x0000D04, IPV6: 0x0000D06}


def v4(text, length):
    octets = [int(part) for part in text.split(".")]
    value = (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]
    return Prefix(IPV4, value >> (32 - length), length, f"{text}/{length}")


def v4_address(text):
    octets = [int(part) for part in text.split(".")]
    return (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]


def v6_address(groups):
    value = 0
    for group in groups + [0] * (8 - len(groups)):
        value = (value << 16) | group
    return value


def v6(groups, length):
    return Prefix(IPV6, v6_address(groups) >> (128 - length), length, f"{groups}/{length}")


# 10.32.0.0/11 is root entry 0x051 and 192.160.0.0/11 is entry 0x605.
V4_PREFIXES = {
    "P1": v4("10.0.0.0", 8),
    "P2": v4("10.32.0.0", 11),
    "P3": v4("10.33.0.0", 16),
    "P4": v4("10.33.128.0", 17),
    "P5": v4("10.33.1.0", 24),
    "P6": v4("10.33.1.5", 32),
    "P7": v4("10.33.1.128", 25),
    "P8": v4("192.168.0.0", 16),
}

# 2001:db8::/32 and below sit in IPv6 root entry 0.
V6_PREFIXES = {
    "Q1": v6([0x2001, 0xDB8], 32),
    "Q2": v6([0x2001, 0xDB8, 0, 0], 63),
    "Q3": v6([0x2001, 0xDB8, 0, 1], 64),
}


def table():
    prefixes = list(V4_PREFIXES.values()) + list(V6_PREFIXES.values())
    placements = {(IPV4, 0x051): Placement(quarter=1), (IPV4, 0x605): Placement(quarter=2),
                  (IPV6, 0x000): Placement(quarter=3)}
    return Forwarding(prefixes, placements, DEFAULTS, seed=5)


def bits(value):
    return {n for n in range(value.bit_length()) if value >> n & 1}


def node_fields(forwarding, index):
    word = forwarding.node_image[index]
    return bits(word & ((1 << 127) - 1)), bits((word >> 128) & ((1 << 128) - 1))


def test_ipv4_node_bitmaps():
    forwarding = table()
    subtree = forwarding.subtree(IPV4, 0x051)
    root = subtree.node
    # /11 is bit 0, 10.33/16 is l=5 k=1 (bit 32), 10.33.128/17 is l=6 k=3 (bit 66)
    assert node_fields(forwarding, root.index) == ({0, 32, 66}, {4})
    level1 = root.children[4]
    # 10.33.1/24 is l=6 k=1 (bit 64). Children 2 (/32 path) and 3 (the /25)
    assert node_fields(forwarding, level1.index) == ({64}, {2, 3})
    assert level1.children[3].index == (level1.children[2].index + 1) & ((1 << 28) - 1)
    # step 2: the /32 is external bit 5, the /25 is internal bit 0
    internal, external = node_fields(forwarding, level1.children[2].index)
    assert (internal, external) == (set(), {5})
    internal, external = node_fields(forwarding, level1.children[3].index)
    assert (internal, external) == ({0}, set())
    # the subtree stays in quarter 1
    assert all(node.index >> 26 == 1 for node in subtree.nodes())
    forwarding.subtree(IPV4, 0x052)
    assert forwarding.root[IPV4][0x051] >> 30 == 3
    assert forwarding.root[IPV4][0x052] >> 30 == 2


def test_ipv4_lookups():
    forwarding = table()
    cases = [
        ("10.33.1.5", "P6", 3, KIND_WALK_EXTERNAL),
        ("10.33.1.6", "P5", 3, KIND_WALK_INTERNAL),
        ("10.33.1.200", "P7", 3, KIND_WALK_INTERNAL),
        ("10.33.200.1", "P4", 1, KIND_WALK_INTERNAL),
        ("10.35.0.0", "P2", 1, KIND_WALK_INTERNAL),
        ("10.64.0.1", "P1", 0, KIND_ROOT_RESULT),
        ("11.0.0.1", None, 0, KIND_ROOT_INVALID),
        ("192.168.5.5", "P8", 1, KIND_WALK_INTERNAL),
        ("192.160.0.1", None, 1, KIND_WALK_DEFAULT),
    ]
    for text, name, steps, kind in cases:
        outcome = forwarding.check(IPV4, v4_address(text))
        expected = V4_PREFIXES[name] if name else None
        assert forwarding.owner(IPV4, outcome.result) is expected, text
        assert (outcome.steps, outcome.kind) == (steps, kind), text
        if name is None:
            assert outcome.result == DEFAULTS[IPV4]


def test_ipv6_lookups():
    forwarding = table()
    cases = [
        ([0x2001, 0xDB8, 0, 1, 0, 0, 0, 5], "Q3", 8, KIND_WALK_INTERNAL),
        ([0x2001, 0xDB8, 0, 0, 0, 0, 0, 9], "Q2", 8, KIND_WALK_INTERNAL),
        ([0x2001, 0xDB8, 0, 2], "Q1", 7, KIND_WALK_INTERNAL),
        ([0x2001, 0xDB9], None, 3, KIND_WALK_DEFAULT),
        ([0x4000, 0, 0, 0, 0, 0, 0, 1], None, 0, KIND_OUTSIDE),
        ([0xFC00, 0, 0, 0, 0, 0, 0, 1], None, 0, KIND_OUTSIDE),
    ]
    for groups, name, steps, kind in cases:
        outcome = forwarding.check(IPV6, v6_address(groups))
        expected = V6_PREFIXES[name] if name else None
        assert forwarding.owner(IPV6, outcome.result) is expected, groups
        assert (outcome.steps, outcome.kind) == (steps, kind), groups


def test_ipv6_last_step():
    forwarding = table()
    outcome = forwarding.check(IPV6, v6_address([0x2001, 0xDB8, 0, 1]))
    internal, _ = node_fields(forwarding, outcome.nodes[-1])
    # /63 is bit 0 and the /64 ending in 1 is bit 2; bits above 2 may carry filler
    assert internal & {0, 1, 2} == {0, 2}


# RESET EPOCH

POWER_UP = [(epoch, sent) for epoch in (0, 1) for sent in (False, True)]


def test_request_tag_format():
    assert request_tag(1, 3, 0x7F) == 0x3FF
    assert request_tag(0, 2, 5) == 0x105
    for epoch, sent in POWER_UP:
        tags = ResetEpoch(epoch, sent)
        tag = tags.request(1, 9)
        assert tag >> 10 == 0 and (tag >> 9) & 1 == epoch
        # the fabric may set bits [15:10], never bit 9
        assert tags.response(tag | 0xFC00)
        tags.request(1, 9)
        assert not tags.response(tag ^ (1 << 9))
        assert tags.dropped == 1


def test_epoch_late_response_dropped():
    # A request before the reset, its response after the drain window, when a new lookup has
    # taken the same context.
    for epoch, sent in POWER_UP:
        tags = ResetEpoch(epoch, sent)
        old = tags.request(0, 5)
        tags.core_reset()
        assert tags.epoch == epoch ^ 1 and not tags.sent
        new = tags.request(0, 5)
        assert new ^ old == 1 << 9
        assert not tags.response(old)
        assert tags.dropped == 1
        assert tags.response(new)
        assert tags.dropped == 1


def test_epoch_two_resets():
    for epoch, sent in POWER_UP:
        tags = ResetEpoch(epoch, sent)
        owed = [tags.request(engine, context) for engine in range(4) for context in (0, 64, 127)]
        tags.core_reset()
        # second reset with no request between, as in a second reset inside the drain window
        tags.core_reset()
        assert tags.epoch == epoch ^ 1
        new = [tags.request(engine, 64) for engine in range(4)]
        for tag in owed:
            assert not tags.response(tag)
        assert tags.dropped == len(owed)
        for tag in new:
            assert tags.response(tag)
        assert tags.dropped == len(owed)


def test_epoch_power_up_reset():
    # A reset with no request since power-up toggles only when the flag powered up set.
    for epoch, sent in POWER_UP:
        tags = ResetEpoch(epoch, sent)
        tags.core_reset()
        assert tags.epoch == epoch ^ int(sent) and not tags.sent


def test_cfg_reset_keeps_epoch():
    for epoch, sent in POWER_UP:
        tags = ResetEpoch(epoch, sent)
        tag = tags.request(2, 17)
        tags.cfg_reset()
        assert (tags.epoch, tags.sent) == (epoch, True)
        assert tags.response(tag)
        tags.cfg_reset()
        tags.core_reset()
        assert tags.epoch == epoch ^ 1


def test_revision():
    assert read_constant(REG_REVISION) == 0x16
    assert read_constant(REG_REVISION) >> 8 == 0
    assert read_constant(REG_ID) == 0x4C504D04


if __name__ == "__main__":
    count = 0
    for name, function in list(globals().items()):
        if name.startswith("test_"):
            function()
            count += 1
    print(f"{count} passed, 0 failed")
