import random

IPV4 = 0
IPV6 = 1

ADDRESS_BITS = (32, 128)
ROOT_BITS = (11, 14)                # prefix length that the root table resolves
LONGEST = (32, 64)                  # longest prefix the block can resolve
LAST_STEP = (2, 7)
STRIDE = 7
KEY_BITS = 50
INDEX_BITS = 28
INDEX_MASK = (1 << INDEX_BITS) - 1
CHANNELS = 4
COARSE_INTERLEAVE = 26
FINE_INTERLEAVE = 0

# NODE FIELDS
INTERNAL_LSB = 0
EXTERNAL_LSB = 128
CHILD_LSB = 256
RESULT_LSB = 288
USED_MASK = ((1 << 127) - 1) | (((1 << 128) - 1) << EXTERNAL_LSB) \
    | (INDEX_MASK << CHILD_LSB) | (INDEX_MASK << RESULT_LSB)

# ROOT ENTRY
ROOT_VALID = 1 << 31
ROOT_NODE = 1 << 30

# HOW A LOOKUP RESOLVED
KIND_OUTSIDE = 0                    # IPv6 outside 2000::/3
KIND_ROOT_INVALID = 1
KIND_ROOT_RESULT = 2
KIND_WALK_DEFAULT = 3               # walked, no prefix matched
KIND_WALK_INTERNAL = 4
KIND_WALK_EXTERNAL = 5              # IPv4 /32 at step 2
DEFAULT_KINDS = (KIND_OUTSIDE, KIND_ROOT_INVALID, KIND_WALK_DEFAULT)


def popcount(value):
    return bin(value).count("1")


def channel_of(index, interleave):
    return ((index & INDEX_MASK) >> interleave) & (CHANNELS - 1)


class Prefix:
    """A prefix held as its top `length` bits, right-aligned in `bits`."""

    __slots__ = ("family", "bits", "length", "name")

    def __init__(self, family, bits, length, name=None):
        assert 0 < length <= LONGEST[family]
        assert bits >> length == 0
        if family == IPV6:
            assert length >= 3 and bits >> (length - 3) == 1, "IPv6 prefix outside 2000::/3"
        self.family = family
        self.bits = bits
        self.length = length
        self.name = name

    def key(self):
        return (self.family, self.length, self.bits)

    def covers(self, family, address):
        width = ADDRESS_BITS[family]
        address &= (1 << width) - 1
        return family == self.family and address >> (width - self.length) == self.bits

    def __repr__(self):
        return f"Prefix({'v4' if self.family == IPV4 else 'v6'} {self.bits:#x}/{self.length})"


def root_index(family, address):
    if family == IPV4:
        return (address >> 21) & 0x7FF
    if address >> 125 != 1:
        return None
    return (address >> 114) & 0x7FF


def walk_key(family, address):
    if family == IPV4:
        return (address & 0x1FFFFF) << 29
    return (address >> 64) & ((1 << KEY_BITS) - 1)


# NAIVE LONGEST MATCH

class PrefixTable:
    """Independent longest-prefix match over a plain prefix list."""

    def __init__(self, prefixes):
        self.by_key = {}
        for prefix in prefixes:
            assert prefix.key() not in self.by_key, f"duplicate {prefix}"
            self.by_key[prefix.key()] = prefix

    def lookup(self, family, address):
        width = ADDRESS_BITS[family]
        address &= (1 << width) - 1
        if family == IPV6 and address >> 125 != 1:
            return None
        for length in range(LONGEST[family], 0, -1):
            prefix = self.by_key.get((family, length, address >> (width - length)))
            if prefix is not None:
                return prefix
        return None


# LOGICAL TRIE

class TrieNode:
    def __init__(self, family, step, depth):
        self.family = family
        self.step = step
        self.depth = depth
        self.internal = {}          # internal bit number -> Prefix
        self.children = {}          # k -> TrieNode
        self.leaves = {}            # k -> Prefix, IPv4 /32 at step 2
        self.index = None
        self.child_base = None
        self.result_base = None


def stride_bits(prefix, depth, length):
    """The `length` bits of the prefix just below `depth`."""
    return (prefix.bits >> (prefix.length - depth - length)) & ((1 << length) - 1)


def make_node(family, step, depth, prefixes, bit0=None):
    node = TrieNode(family, step, depth)
    if bit0 is not None:
        node.internal[0] = bit0
    deeper = []
    for prefix in prefixes:
        extra = prefix.length - depth
        assert extra >= 0
        if extra < STRIDE:
            node.internal[(1 << extra) - 1 + stride_bits(prefix, depth, extra)] = prefix
        else:
            deeper.append(prefix)
    if step == LAST_STEP[family]:
        assert family == IPV4 or not deeper
        for prefix in deeper:
            assert prefix.length == 32
            node.leaves[stride_bits(prefix, depth, STRIDE)] = prefix
        return node
    groups = {}
    for prefix in deeper:
        groups.setdefault(stride_bits(prefix, depth, STRIDE), []).append(prefix)
    for k in sorted(groups):
        node.children[k] = make_node(family, step + 1, depth + STRIDE, groups[k])
    return node


class Subtree:
    """Everything below one root entry: a result, nothing, or a node."""

    def __init__(self, family, index, prefixes, covering):
        self.family = family
        self.index = index
        self.covering = covering
        self.node = None
        self.result_prefix = None
        root_length = ROOT_BITS[family]
        exact = [p for p in prefixes if p.length == root_length]
        deeper = [p for p in prefixes if p.length > root_length]
        if deeper:
            self.node = make_node(family, 0, root_length, prefixes,
                                  None if exact else covering)
        elif exact:
            self.result_prefix = exact[0]
        else:
            self.result_prefix = covering

    def nodes(self):
        pending = [self.node] if self.node else []
        while pending:
            node = pending.pop()
            yield node
            pending.extend(node.children.values())


# PLACEMENT

class NodeSpace:
    """Node index allocation, by quarter (coarse) or at random (fine)."""

    def __init__(self, rng):
        self.rng = rng
        self.used = set()
        self.pointer = [(quarter << 26) + rng.randrange(1 << 12, 1 << 24)
                        for quarter in range(CHANNELS)]

    def take(self, base, count):
        indices = [(base + i) & INDEX_MASK for i in range(count)]
        assert not self.used.intersection(indices), "node blocks overlap"
        self.used.update(indices)
        return base

    def quarter_block(self, quarter, count):
        self.pointer[quarter] += self.rng.randrange(0, 4)
        base = self.pointer[quarter]
        self.pointer[quarter] += count
        assert self.pointer[quarter] >> 26 == quarter
        return self.take(base, count)

    def jump(self, quarter):
        self.pointer[quarter] += self.rng.randrange(1 << 10, 1 << 18)

    def random_block(self, count):
        while True:
            base = self.rng.randrange(0, (1 << INDEX_BITS) - count)
            if not self.used.intersection(range(base, base + count)):
                return self.take(base, count)

    def wrapped_block(self, count):
        return self.take((1 << INDEX_BITS) - count // 2, count)


class ResultSpace:
    """Result index allocation. Each index remembers the prefix it stands for."""

    def __init__(self, rng, reserved):
        self.rng = rng
        self.owner = {}
        self.reserved = set(reserved)
        self.pointer = rng.randrange(1 << 20, 1 << 24)

    def block(self, prefixes, wrap=False):
        count = len(prefixes)
        if wrap:
            base = (1 << INDEX_BITS) - count // 2
        else:
            self.pointer += self.rng.randrange(0, 8)
            base = self.pointer
            self.pointer += count
        for offset, prefix in enumerate(prefixes):
            index = (base + offset) & INDEX_MASK
            assert index not in self.owner and index not in self.reserved
            self.owner[index] = prefix
        return base


class Placement:
    """How one subtree is placed: in one quarter, or at random."""

    def __init__(self, quarter=None, wrap_children=False, wrap_results=False):
        self.quarter = quarter
        self.wrap_children = wrap_children
        self.wrap_results = wrap_results


def place_subtree(subtree, placement, nodes, results):
    def node_block(count, wrap):
        if wrap:
            return nodes.wrapped_block(count)
        if placement.quarter is None:
            return nodes.random_block(count)
        return nodes.quarter_block(placement.quarter, count)

    wrap_children = placement.wrap_children
    wrap_results = placement.wrap_results
    if placement.quarter is not None:
        nodes.jump(placement.quarter)
    subtree.node.index = node_block(1, False)
    pending = [subtree.node]
    while pending:
        node = pending.pop(0)
        if node.internal:
            order = [node.internal[bit] for bit in sorted(node.internal)]
            node.result_base = results.block(order, wrap_results and len(order) >= 2)
            if wrap_results and len(order) >= 2:
                wrap_results = False
        if node.leaves:
            order = [node.leaves[k] for k in sorted(node.leaves)]
            node.child_base = results.block(order)
        if node.children:
            order = [node.children[k] for k in sorted(node.children)]
            wrap = wrap_children and len(order) >= 2
            node.child_base = node_block(len(order), wrap)
            if wrap:
                wrap_children = False
            for offset, child in enumerate(order):
                child.index = (node.child_base + offset) & INDEX_MASK
            pending.extend(order)
    assert not placement.wrap_children or not wrap_children, "no block could wrap"
    assert not placement.wrap_results or not wrap_results, "no result block could wrap"


def encode_node(node, rng, ignored_bits=False):
    """512-bit node word. Bits that the step never reads are filled at random."""
    internal = 0
    for bit in node.internal:
        internal |= 1 << bit
    external = 0
    for k in list(node.children) + list(node.leaves):
        external |= 1 << k
    child_base = node.child_base if node.child_base is not None else rng.getrandbits(28)
    result_base = node.result_base if node.result_base is not None else rng.getrandbits(28)
    if ignored_bits:
        # IPv6 step 7 reads internal bits 0 to 2 only and no external bit.
        assert node.family == IPV6 and node.step == LAST_STEP[IPV6] and internal < 8
        internal |= rng.getrandbits(127) & ~7
        external = rng.getrandbits(128)
    word = internal << INTERNAL_LSB
    word |= external << EXTERNAL_LSB
    word |= child_base << CHILD_LSB
    word |= result_base << RESULT_LSB
    word |= rng.getrandbits(512) & ~USED_MASK
    return word


# WALK

class Walk:
    __slots__ = ("result", "steps", "kind", "nodes")

    def __init__(self, result, steps, kind, nodes):
        self.result = result
        self.steps = steps
        self.kind = kind
        self.nodes = nodes


def walk(family, address, root_table, node_image, defaults):
    """Expected result of one lookup, stepping the node image as the block does."""
    default = defaults[family]
    index = root_index(family, address)
    if index is None:
        return Walk(default, 0, KIND_OUTSIDE, [])
    entry = root_table[index]
    if not entry & ROOT_VALID:
        return Walk(default, 0, KIND_ROOT_INVALID, [])
    pointer = entry & INDEX_MASK
    if not entry & ROOT_NODE:
        return Walk(pointer, 0, KIND_ROOT_RESULT, [])

    key = walk_key(family, address)
    best = None
    step = 0
    visited = []
    while True:
        visited.append(pointer)
        word = node_image[pointer]
        internal = (word >> INTERNAL_LSB) & ((1 << 127) - 1)
        external = (word >> EXTERNAL_LSB) & ((1 << 128) - 1)
        child_base = (word >> CHILD_LSB) & INDEX_MASK
        result_base = (word >> RESULT_LSB) & INDEX_MASK
        last = step == LAST_STEP[family]
        if step * STRIDE + STRIDE <= KEY_BITS:
            value = (key >> (KEY_BITS - STRIDE - STRIDE * step)) & 0x7F
        else:
            value = (key & 1) << 6
        longest = 1 if family == IPV6 and last else 6

        # longest internal match
        match = None
        for length in range(longest, -1, -1):
            bit = (1 << length) - 1 + (value >> (STRIDE - length))
            if internal >> bit & 1:
                match = bit
                break
        if match is not None:
            best = (result_base + popcount(internal & ((1 << match) - 1))) & INDEX_MASK

        # child or /32
        below = popcount(external & ((1 << value) - 1))
        hit = external >> value & 1
        if family == IPV4 and last and hit:
            return Walk((child_base + below) & INDEX_MASK, step + 1, KIND_WALK_EXTERNAL, visited)
        if not last and hit:
            pointer = (child_base + below) & INDEX_MASK
            step += 1
            continue
        if best is None:
            return Walk(default, step + 1, KIND_WALK_DEFAULT, visited)
        return Walk(best, step + 1, KIND_WALK_INTERNAL, visited)


# WHOLE TABLE

class Forwarding:
    """Prefixes of both families built into root tables, a node image and result owners."""

    def __init__(self, prefixes, placements, defaults, seed=1, ignored_bits_share=0.5):
        """placements: {(family, root index): Placement} for every subtree that has a node."""
        self.rng = random.Random(seed)
        self.prefixes = list(prefixes)
        self.naive = PrefixTable(self.prefixes)
        self.defaults = dict(defaults)
        self.nodes = NodeSpace(self.rng)
        self.results = ResultSpace(self.rng, defaults.values())
        self.subtrees = {}
        self.root = {IPV4: {}, IPV6: {}}
        self.node_image = {}
        self.node_info = {}
        self.ignored_bits_share = ignored_bits_share
        self.placements = placements

    def subtree(self, family, index):
        """Build, place and encode the subtree of one root entry on first use."""
        if (family, index) in self.subtrees:
            return self.subtrees[(family, index)]
        root_length = ROOT_BITS[family]
        if family == IPV4:
            top = index
        else:
            top = (1 << 11) | index
        inside = [p for p in self.prefixes if p.family == family and p.length >= root_length
                  and p.bits >> (p.length - root_length) == top]
        covering = None
        for p in self.prefixes:
            if p.family == family and p.length < root_length \
                    and top >> (root_length - p.length) == p.bits:
                if covering is None or p.length > covering.length:
                    covering = p
        subtree = Subtree(family, index, inside, covering)
        self.subtrees[(family, index)] = subtree
        if subtree.node is not None:
            placement = self.placements.get((family, index))
            if placement is None:
                raise KeyError(f"no placement for {'v4' if family == IPV4 else 'v6'} root {index:#x}")
            place_subtree(subtree, placement, self.nodes, self.results)
            for node in subtree.nodes():
                ignored = family == IPV6 and node.step == LAST_STEP[IPV6] \
                    and self.rng.random() < self.ignored_bits_share
                self.node_image[node.index] = encode_node(node, self.rng, ignored)
                self.node_info[node.index] = (family, index, node.step)
            entry = ROOT_VALID | ROOT_NODE | subtree.node.index
        elif subtree.result_prefix is not None:
            entry = ROOT_VALID | self.results.block([subtree.result_prefix])
        else:
            entry = 0
        self.root[family][index] = entry
        return subtree

    def expect(self, family, address, root_table=None):
        if root_table is None:
            index = root_index(family, address)
            if index is not None:
                self.subtree(family, index)
            root_table = self.root[family]
        return walk(family, address, root_table, self.node_image, self.defaults)

    def owner(self, family, result):
        """The prefix that a result index stands for, or None for the default."""
        if result == self.defaults[family]:
            return None
        return self.results.owner[result]

    def check(self, family, address):
        """Walk and naive match must name the same prefix."""
        outcome = self.expect(family, address)
        walked = self.owner(family, outcome.result)
        naive = self.naive.lookup(family, address)
        assert walked is naive, \
            f"{'v4' if family == IPV4 else 'v6'} {address:#x}: walk {walked} naive {naive}"
        return outcome

    def relabel(self, family, address, index):
        """The same address with its root index replaced."""
        if family == IPV4:
            return (address & ~(0x7FF << 21)) | (index << 21)
        return (address & ~(0x7FF << 114)) | (index << 114)

    def check_changed(self, family, address, changes):
        """Walk against the root table with `changes` applied, checked against the naive match.

        changes: {index: ("result", result index) | ("invalid",) | ("alias", other index)}
        """
        table = dict(self.root[family])
        for index, change in changes.items():
            if change[0] == "result":
                table[index] = ROOT_VALID | change[1]
            elif change[0] == "invalid":
                table[index] = 0
            else:
                table[index] = self.root[family][change[1]]
        outcome = walk(family, address, table, self.node_image, self.defaults)
        index = root_index(family, address)
        change = changes.get(index) if index is not None else None
        if change is None:
            naive = self.naive.lookup(family, address)
        elif change[0] == "result":
            naive = self.results.owner[change[1]]
        elif change[0] == "invalid":
            naive = None
        else:
            naive = self.naive.lookup(family, self.relabel(family, address, change[1]))
        walked = self.owner(family, outcome.result)
        assert walked is naive, \
            f"changed root, {address:#x}: walk {walked} naive {naive}"
        return outcome, table


# NODE TAGS AND RESET EPOCH

TAG_CONTEXT_BITS = 7
TAG_ENGINE_LSB = 7
TAG_EPOCH_BIT = 9
ENGINES = 4


def request_tag(epoch, engine, context):
    return (epoch << TAG_EPOCH_BIT) | (engine << TAG_ENGINE_LSB) | context


def tag_fields(tag):
    """Epoch, engine and context of a response tag. Bits [15:10] are ignored."""
    epoch = (tag >> TAG_EPOCH_BIT) & 1
    engine = (tag >> TAG_ENGINE_LSB) & 3
    context = tag & ((1 << TAG_CONTEXT_BITS) - 1)
    return epoch, engine, context


class ResetEpoch:
    """Epoch and sent flag on clk_core, with the response checks that use them.

    Neither flop has a reset, so both start from whatever value power-up or scan shift left.
    """

    def __init__(self, epoch, sent):
        self.epoch = epoch & 1
        self.sent = bool(sent)
        self.waiting = set()
        self.dropped = 0

    def request(self, engine, context):
        """A request transfer on any channel. Returns its tag."""
        self.sent = True
        self.waiting.add((engine, context))
        return request_tag(self.epoch, engine, context)

    def response(self, tag):
        """A response transfer. True when its context takes it, False when it is dropped.

        An engine number of ENGINES or more is never waiting, so the waiting test covers it.
        """
        epoch, engine, context = tag_fields(tag)
        if epoch != self.epoch or (engine, context) not in self.waiting:
            self.dropped += 1
            return False
        self.waiting.remove((engine, context))
        return True

    def core_reset(self):
        # The toggle comes in the first cycle with stage 3 asserted, after the ports have closed.
        if self.sent:
            self.epoch ^= 1
            self.sent = False
        self.waiting.clear()
        self.dropped = 0

    def cfg_reset(self):
        """A clk_cfg reset alone touches no clk_core register, the epoch and sent flag included."""


# CONSTANT REGISTERS

REG_ID = 0x0000
REG_REVISION = 0x0004
ID_BASE = 0x4C504D00
REVISION = 0x16                     # major and minor release, a nibble each


def read_constant(address, engines=ENGINES):
    """Read data of a register that no write, event or reset changes."""
    if address == REG_ID:
        return ID_BASE + engines
    if address == REG_REVISION:
        return REVISION
    raise KeyError(f"{address:#06x} is not a constant register")
