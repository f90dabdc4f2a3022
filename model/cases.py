# ============================================================================
# cases.py  Route sets, directed table cases and lookup keys
# ============================================================================

import random
from dataclasses import dataclass, field

from .builder import Table, build
from .fields import (DEFAULT_OWNERS, INDEX_MASK, KEY_BITS, MISS, NODE_TABLE, OK,
                     PARITY_ERROR, RESULT_SLOTS, RESULT_TABLE, ROOT_MASK, STAGES, STRIDE,
                     TABLE_ERROR, UNOWNED, WORD_MASK, MAP_MASK, MAP_REGISTER,
                     REGISTER_TABLE, Node, internal_bit, map_word, pointer_address)
from .routes import Route, ipv4_mask

KEY_MASK = (1 << KEY_BITS) - 1


@dataclass
class Step:
    name:       str
    title:      str
    writes:     list
    routes:     list
    exceptions: dict = field(default_factory=dict)
    directed:   list = field(default_factory=list)

    def reference(self, brute_force, key):
        """Expected response: the longest exception that covers the key, else the brute force."""
        best = None
        for (length, prefix), response in self.exceptions.items():
            shift = KEY_BITS - length
            if key >> shift == prefix >> shift and (best is None or length > best[0]):
                best = (length, response)
        return best[1] if best else brute_force.lookup(key)


@dataclass
class Case:
    name:  str
    title: str
    table: Table
    keys:  list
    steps: list


def route(vrf, dotted, length, next_hop):
    value = 0
    for octet in dotted.split("."):
        value = value << 8 | int(octet)
    return Route(vrf, value & ipv4_mask(length), length, next_hop)


def key(vrf, dotted):
    return route(vrf, dotted, 32, 0).key_prefix


def owners_with(**banks):
    owners = list(DEFAULT_OWNERS)
    for name, owner in banks.items():
        owners[int(name.removeprefix("bank"))] = owner
    return tuple(owners)


# ----------------------------------------------------------------------------
# Lookup keys
# ----------------------------------------------------------------------------

def prefix_keys(rng, routes, edges=True):
    """A key inside each prefix and, with edges, its first, last and both neighbours."""
    keys = []
    for entry in routes:
        span = KEY_BITS - entry.key_length
        first = entry.key_prefix
        last = first | ((1 << span) - 1)
        keys.append(first | rng.getrandbits(span) if span else first)
        if edges:
            keys += [first, last, (first - 1) & KEY_MASK, (last + 1) & KEY_MASK]
    return keys


def random_keys(rng, vrfs, count):
    keys = []
    for _ in range(count):
        vrf = rng.choice(vrfs) if vrfs else rng.getrandbits(8)
        keys.append(vrf << 32 | rng.getrandbits(32))
    return keys


def case_keys(seed, routes, directed_steps):
    rng = random.Random(seed)
    vrfs = sorted({entry.vrf for entry in routes})
    keys = [entry[0] for step in directed_steps for entry in step]
    keys += prefix_keys(rng, routes) + random_keys(rng, vrfs, 64) + random_keys(rng, (), 16)
    return list(dict.fromkeys(keys))


# ----------------------------------------------------------------------------
# Table queries and edits
# ----------------------------------------------------------------------------

def tree_node(table, entry):
    """Tree node that holds a route (for a full 40-bit match, the stage 9 node)."""
    depth = min(entry.key_length // STRIDE, STAGES - 1)
    return table.tree[(depth, entry.key_prefix >> (KEY_BITS - STRIDE * depth))]


def result_index(table, entry):
    node = tree_node(table, entry)
    if entry.key_length == KEY_BITS:
        return node.child_base + sorted(node.full).index(entry.key_prefix & 0xF)
    inside = entry.key_length % STRIDE
    nibble = (entry.key_prefix >> (KEY_BITS - STRIDE * (node.depth + 1))) & 0xF
    return node.result_base + sorted(node.internal).index(internal_bit(inside, nibble >> (STRIDE - inside)))


def word_nodes(table, address):
    return [node for node in table.tree.values() if pointer_address(node.pointer) == address]


def rewrite_node(table, pointer, flip=0, **fields):
    """Changes node fields and recomputes parity, then flips the bits in flip."""
    node = Node.decode(table.nodes[pointer])
    for name, value in fields.items():
        setattr(node, name, value)
    table.nodes[pointer] = node.encode() ^ flip


def node_write(table, address):
    return (NODE_TABLE, address, table.node_words()[address])


def subtree(node, response):
    return {(node.key_length, node.key_prefix): response}


# ----------------------------------------------------------------------------
# Main set
# ----------------------------------------------------------------------------

MAIN_SEED        = 0x4C504D
MAIN_ROUTES      = 2000
MAIN_STAGE_LIMIT = 480
MAIN_ROOT_OFFSET = 0x101
MAIN_VRFS        = (0x00, 0x01, 0x07, 0x2A, 0x64, 0x9C, 0xC8, 0xFF)
NESTED_ADDRESS   = "198.51.100.77"

# IPv4 prefix length and its weight among new routes
LENGTH_WEIGHTS = {
     1:  1,  2:  1,  3:  1,  4:  1,  5:  1,  6:  1,  7:  1,  8:  6,
     9:  2, 10:  2, 11:  2, 12:  3, 13:  3, 14:  3, 15:  3, 16: 24,
    17:  8, 18:  8, 19: 10, 20: 12, 21: 12, 22: 16, 23: 16, 24: 60,
    25:  8, 26:  8, 27:  8, 28:  8, 29:  4, 30:  6, 31:  2, 32: 12,
}


class RouteSet:
    """Routes taken only while every stage keeps within its node limit."""

    def __init__(self, rng, limit):
        self.rng    = rng
        self.limit  = limit
        self.routes = {}
        self.paths  = [set() for _ in range(STAGES)]

    def add(self, entry):
        identity = (entry.vrf, entry.prefix, entry.length)
        if identity in self.routes:
            return

        needed = []
        for depth in range(1, min(entry.key_length // STRIDE, STAGES - 1) + 1):
            path = entry.key_prefix >> (KEY_BITS - STRIDE * depth)
            if path not in self.paths[depth]:
                if len(self.paths[depth]) >= self.limit:
                    return
                needed.append((depth, path))

        for depth, path in needed:
            self.paths[depth].add(path)
        self.routes[identity] = entry

    def add_new(self, vrf, prefix, length):
        self.add(Route(vrf, prefix & ipv4_mask(length), length, self.rng.randrange(1, 0xFFFF)))


def main_routes():
    rng = random.Random(MAIN_SEED)
    routes = RouteSet(rng, MAIN_STAGE_LIMIT)

    # Nested prefixes at every length, the /0 being the default route
    nested = route(0, NESTED_ADDRESS, 32, 0).prefix
    for length in range(33):
        routes.add(Route(0, nested & ipv4_mask(length), length, 0x0100 + length if length else 0x0000))

    # Corners of the key space
    routes.add(route(0x00, "0.0.0.0", 32, 0x0001))
    routes.add(route(0xFF, "255.255.255.255", 32, 0xFFFF))

    # Address blocks that each VRF draws from
    regions = {vrf: [rng.getrandbits(8) for _ in range(3)] for vrf in MAIN_VRFS}
    sites = {vrf: [region << 8 | rng.getrandbits(8) for region in regions[vrf] for _ in range(4)]
             for vrf in MAIN_VRFS}

    # Host clusters of /29 to /32 routes
    for vrf in MAIN_VRFS:
        for site in rng.sample(sites[vrf], 3):
            block = site << 16 | rng.getrandbits(8) << 8
            for _ in range(2):
                group = block | rng.getrandbits(4) << 4
                for _ in range(8):
                    routes.add_new(vrf, group | rng.getrandbits(4), rng.choice((29, 30, 31, 32, 32, 32)))

    # Lengths drawn by weight, half of the routes inside an existing one
    attempts = 0
    while len(routes.routes) < MAIN_ROUTES and attempts < 50 * MAIN_ROUTES:
        attempts += 1
        if rng.random() < 0.5:
            parent = rng.choice(list(routes.routes.values()))
            longer = {length: weight for length, weight in LENGTH_WEIGHTS.items() if length > parent.length}
            if longer:
                length = rng.choices(list(longer), list(longer.values()))[0]
                routes.add_new(parent.vrf, parent.prefix | rng.getrandbits(32), length)
            continue

        vrf = rng.choice(MAIN_VRFS)
        length = rng.choices(list(LENGTH_WEIGHTS), list(LENGTH_WEIGHTS.values()))[0]
        if length <= 16:
            routes.add_new(vrf, rng.choice(regions[vrf]) << 24 | rng.getrandbits(24), length)
        else:
            routes.add_new(vrf, rng.choice(sites[vrf]) << 16 | rng.getrandbits(16), length)

    return sorted(routes.routes.values(), key=lambda entry: (entry.vrf, entry.prefix, entry.length))


def main_case():
    routes = main_routes()
    rng = random.Random(MAIN_SEED + 1)

    # Root away from pointer 0, so that the root register write matters
    table = build(routes, root_offset=MAIN_ROOT_OFFSET)

    # One key that leaves the nested prefixes at each length
    nested = route(0, NESTED_ADDRESS, 32, 0).key_prefix
    keys = [0, KEY_MASK, nested] + [nested ^ (1 << (31 - length)) for length in range(32)]

    keys += prefix_keys(rng, routes, edges=False) + prefix_keys(rng, rng.sample(routes, 600))
    keys += random_keys(rng, MAIN_VRFS, 300) + random_keys(rng, (), 100)

    load = Step("", "the load of the main table", table.load_sequence(), routes)
    return Case("main", "Main table of about 2,000 routes", table, list(dict.fromkeys(keys)), [load])


# ----------------------------------------------------------------------------
# Rewrite with fewer ones
# ----------------------------------------------------------------------------

def rewrite_case():
    vrf = 0x11
    routes = [route(vrf, "10.0.0.0",    8, 0x0A00),
              route(vrf, "10.1.0.0",   16, 0x0A01),
              route(vrf, "10.1.2.0",   24, 0x0012),
              route(vrf, "10.1.2.128", 25, 0x0A03),
              route(vrf, "10.1.3.0",   24, 0x0A04),
              route(vrf, "10.1.2.7",   32, 0x0A05),
              route(vrf, "172.16.0.0", 12, 0x0A06),
              route(vrf, "172.16.5.0", 24, 0x0A07)]
    table = build(routes)

    # Next hop 0x0012 becomes 0x0005; a merging write would give 0x0017
    target = routes[2]
    index = result_index(table, target)
    address, shift = index // RESULT_SLOTS, 16 * (index % RESULT_SLOTS)
    word = table.result_words()[address] & ~(0xFFFF << shift) | 0x0005 << shift
    rewritten = [Route(vrf, target.prefix, target.length, 0x0005) if entry == target else entry
                 for entry in routes]

    before = [(key(vrf, "10.1.2.9"),   OK, 0x0012),
              (key(vrf, "10.1.2.7"),   OK, 0x0A05),
              (key(vrf, "10.1.2.200"), OK, 0x0A03)]
    after  = [(key(vrf, "10.1.2.9"),   OK, 0x0005),
              (key(vrf, "10.1.2.7"),   OK, 0x0A05),
              (key(vrf, "10.1.2.200"), OK, 0x0A03)]

    steps = [Step("", "the load", table.load_sequence(), routes, directed=before),
             Step("update", "the rewrite of next hop 0x0012 to 0x0005",
                  [(RESULT_TABLE, address, word)], rewritten, directed=after)]
    keys = case_keys(0x5201, routes, [before])
    return Case("rewrite", "Next hop rewritten with fewer ones", table, keys, steps)


# ----------------------------------------------------------------------------
# All-ones and all-zeros node words
# ----------------------------------------------------------------------------

def ones_case():
    vrf = 0x21
    routes = [route(vrf, "192.0.2.0",   24, 0x2100),
              route(vrf, "192.0.2.16",  28, 0x2101),
              route(vrf, "192.0.2.17",  32, 0x2102),
              route(vrf, "192.0.2.33",  32, 0x2103),
              route(vrf, "192.0.2.48",  29, 0x2104),
              route(vrf, "198.18.0.0",  15, 0x2105),
              route(vrf, "198.18.64.0", 18, 0x2106),
              route(vrf, "198.18.64.0", 24, 0x2107),
              route(vrf, "198.19.0.0",  16, 0x2108)]
    table = build(routes)

    # Stage 9 word of all ones, stage 6 word of all zeros
    ones  = pointer_address(tree_node(table, routes[1]).pointer)
    zeros = pointer_address(tree_node(table, routes[8]).pointer)
    exceptions = {}
    for address in (ones, zeros):
        for node in word_nodes(table, address):
            exceptions.update(subtree(node, (PARITY_ERROR, 0)))

    # The directed responses rely on this placement
    if len(word_nodes(table, ones)) != 2 or len(word_nodes(table, zeros)) != 1:
        raise AssertionError("ones case: node placement changed, restate its directed responses")

    patched = {ones: WORD_MASK, zeros: 0}
    writes = [(table_id, address, patched[address] if table_id == NODE_TABLE and address in patched else data)
              for table_id, address, data in table.load_sequence()]

    directed = [(key(vrf, "192.0.2.17"),  PARITY_ERROR, 0),
                (key(vrf, "192.0.2.40"),  PARITY_ERROR, 0),
                (key(vrf, "192.0.2.5"),   OK,           0x2100),
                (key(vrf, "198.18.64.1"), OK,           0x2107),
                (key(vrf, "198.19.1.1"),  PARITY_ERROR, 0),
                (key(vrf, "198.17.1.1"),  MISS,         0)]

    steps = [Step("", "the load with an all-ones and an all-zeros node word", writes, routes,
                  exceptions, directed)]
    keys = case_keys(0x5202, routes, [directed])
    return Case("ones", "All-ones and all-zeros node words", table, keys, steps)


# ----------------------------------------------------------------------------
# Base adds that carry out of 13 bits
# ----------------------------------------------------------------------------

SHARED_HOP = 0x5C5C
DECOY_HOP  = 0x7FFF


def carry_case():
    """Node and result index sums above 0x1FFF.

    Stage 9 also owns bank 0, and node pointer 0 and result index 0 hold a
    decoy, so that a sum which dropped its carry would return DECOY_HOP
    instead of TABLE_ERROR."""
    vrf = 0x5C
    owners = owners_with(bank0=9, bank1=0, bank10=1, bank11=UNOWNED)
    routes = [route(vrf, "10.0.0.0",     8, 0x5C09),
              route(vrf, "10.20.30.64", 28, 0x5C00),
              route(vrf, "10.20.30.65", 32, SHARED_HOP),
              route(vrf, "10.20.30.66", 32, 0x5C02),
              route(vrf, "10.20.31.0",  24, 0x5C03),
              route(vrf, "10.20.31.16", 28, 0x5C04),
              route(vrf, "10.20.31.32", 29, 0x5C05),
              route(vrf, "10.40.0.0",   16, SHARED_HOP),
              route(vrf, "10.40.32.0",  19, 0x5C07),
              route(vrf, "10.40.33.0",  24, 0x5C08)]
    table = build(routes, owners=owners, placement={9: [9]}, reserved_results=(0, INDEX_MASK))

    # Stage 9 full matches from child base 0x1FFF
    full = tree_node(table, routes[2])
    rewrite_node(table, full.pointer, child_base=INDEX_MASK)

    # Stage 8 children from child base 0x1FFF (bank 15, then the carry)
    parent = table.tree[(8, routes[4].key_prefix >> 8)]
    rewrite_node(table, parent.pointer, child_base=INDEX_MASK)

    # Stage 6 internal matches from result base 0x1FFF
    internal = tree_node(table, routes[7])
    rewrite_node(table, internal.pointer, result_base=INDEX_MASK)
    table.results[INDEX_MASK] = SHARED_HOP

    # Decoys at node pointer 0 and result index 0
    table.nodes[0]   = Node(internal=1, result_base=0).encode()
    table.stages[0]  = 9
    table.results[0] = DECOY_HOP

    exceptions = {(KEY_BITS, routes[3].key_prefix): (TABLE_ERROR, 0),
                  (36, routes[5].key_prefix):       (TABLE_ERROR, 0),
                  (36, routes[6].key_prefix):       (TABLE_ERROR, 0),
                  (routes[8].key_length, routes[8].key_prefix): (TABLE_ERROR, 0)}

    directed = [(key(vrf, "10.20.30.65"),  OK,          SHARED_HOP),
                (key(vrf, "10.20.30.66"),  TABLE_ERROR, 0),
                (key(vrf, "10.20.30.70"),  OK,          0x5C00),
                (key(vrf, "10.20.31.17"),  TABLE_ERROR, 0),
                (key(vrf, "10.20.31.33"),  TABLE_ERROR, 0),
                (key(vrf, "10.20.31.200"), OK,          0x5C03),
                (key(vrf, "10.40.1.1"),    OK,          SHARED_HOP),
                (key(vrf, "10.40.40.1"),   TABLE_ERROR, 0),
                (key(vrf, "10.40.33.1"),   TABLE_ERROR, 0),
                (key(vrf, "10.41.0.0"),    OK,          0x5C09)]

    steps = [Step("", "the load with three sums above 0x1FFF", table.load_sequence(), routes,
                  exceptions, directed)]
    keys = case_keys(0x5203, routes, [directed])
    return Case("carry", "Child and result base adds that carry out", table, keys, steps)


# ----------------------------------------------------------------------------
# Bad parity
# ----------------------------------------------------------------------------

def parity_case():
    routes = [route(0x31, "10.0.0.0",     8, 0x3100),
              route(0x31, "10.1.0.0",    16, 0x3101),
              route(0x32, "172.16.0.0",  12, 0x3200),
              route(0x32, "172.16.8.0",  21, 0x3201),
              route(0x32, "172.16.8.0",  24, 0x3202),
              route(0x32, "172.20.0.0",  16, 0x3203),
              route(0x33, "100.64.0.0",  10, 0x3300),
              route(0x33, "100.64.0.0",  20, 0x3301),
              route(0x33, "100.64.1.0",  24, 0x3302),
              route(0x33, "100.64.2.0",  24, 0x3303)]
    table = build(routes)
    exceptions = {}

    # Stage 2 node of VRF 0x31 with a reserved bit flipped
    vrf_node = table.tree[(2, 0x31)]
    rewrite_node(table, vrf_node.pointer, flip=1 << 57)
    exceptions.update(subtree(vrf_node, (PARITY_ERROR, 0)))

    # Stage 7 node of VRF 0x32 with the parity bit flipped
    deep_node = tree_node(table, routes[3])
    rewrite_node(table, deep_node.pointer, flip=1 << 63)
    exceptions.update(subtree(deep_node, (PARITY_ERROR, 0)))

    # Stage 5 node of VRF 0x33 with child base 0x1FFF and bad parity
    carry_node = table.tree[(5, routes[7].key_prefix >> 20)]
    rewrite_node(table, carry_node.pointer, child_base=INDEX_MASK, flip=1 << 62)
    exceptions.update(subtree(carry_node, (PARITY_ERROR, 0)))

    # Stage 6 node of VRF 0x32 with every reserved bit set and good parity
    rewrite_node(table, tree_node(table, routes[5]).pointer, reserved=0x3F)

    directed = [(key(0x31, "10.1.1.1"),    PARITY_ERROR, 0),
                (key(0x31, "11.0.0.1"),    PARITY_ERROR, 0),
                (key(0x32, "172.16.8.1"),  PARITY_ERROR, 0),
                (key(0x32, "172.16.15.1"), PARITY_ERROR, 0),
                (key(0x32, "172.16.16.1"), OK,           0x3200),
                (key(0x32, "172.20.1.1"),  OK,           0x3203),
                (key(0x33, "100.64.1.1"),  PARITY_ERROR, 0),
                (key(0x33, "100.79.0.1"),  PARITY_ERROR, 0),
                (key(0x33, "100.96.0.1"),  OK,           0x3300),
                (key(0x34, "10.1.1.1"),    MISS,         0)]

    steps = [Step("", "the load with three nodes of bad parity", table.load_sequence(), routes,
                  exceptions, directed)]
    keys = case_keys(0x5204, routes, [directed])
    return Case("parity", "Nodes with bad parity", table, keys, steps)


# ----------------------------------------------------------------------------
# Spare bank loaded, then assigned
# ----------------------------------------------------------------------------

def spare_case():
    """Stage 6 nodes live in bank 11, loaded while no stage owns it.

    The load's map gives bank 11 the owner code 0xC, which is unowned like 0xF."""
    vrf = 0x0B
    spare_owners    = owners_with(bank10=UNOWNED, bank11=0xC)
    assigned_owners = owners_with(bank10=UNOWNED, bank11=6)
    routes = [route(vrf, "10.0.0.0",    8, 0x0B00),
              route(vrf, "10.1.0.0",   16, 0x0B01),
              route(vrf, "10.1.128.0", 17, 0x0B02),
              route(vrf, "10.1.2.0",   24, 0x0B03),
              route(vrf, "10.2.0.0",   16, 0x0B04),
              route(vrf, "10.2.48.0",  20, 0x0B05),
              route(vrf, "10.2.48.5",  32, 0x0B06),
              route(vrf, "10.3.0.0",   18, 0x0B07),
              route(vrf, "20.0.0.0",   14, 0x0B08),
              route(vrf, "20.1.0.0",   16, 0x0B09),
              route(vrf, "30.0.0.0",   12, 0x0B0A),
              route(vrf, "30.16.0.0",  12, 0x0B0B)]
    table = build(routes, owners=assigned_owners, placement={6: [11]})

    # Every stage 6 node is in bank 11
    spare_nodes = [node for node in table.tree.values() if node.depth == 6]
    unowned = {}
    for node in spare_nodes:
        unowned.update(subtree(node, (TABLE_ERROR, 0)))

    # Route 10.1.128.0/17 deleted from its bank 11 node while stage 6 owns the bank
    deleted = routes[2]
    holder = tree_node(table, deleted)
    internal = Node.decode(table.nodes[holder.pointer]).internal
    if internal.bit_length() - 1 != internal_bit(1, 1):
        raise AssertionError("the deleted route must hold the node's highest internal bit")
    loaded = dict(table.nodes)
    rewrite_node(table, holder.pointer, internal=internal & ~(1 << internal_bit(1, 1)))
    delete = node_write(table, pointer_address(holder.pointer))
    table.nodes = loaded

    load_directed = [(key(vrf, "10.1.200.1"), TABLE_ERROR, 0),
                     (key(vrf, "20.1.0.1"),   TABLE_ERROR, 0),
                     (key(vrf, "10.9.0.1"),   OK,          0x0B00),
                     (key(vrf, "20.2.0.1"),   OK,          0x0B08),
                     (key(vrf, "40.0.0.1"),   MISS,        0)]
    assign_directed = [(key(vrf, "10.1.200.1"), OK, 0x0B02),
                       (key(vrf, "20.1.0.1"),   OK, 0x0B09),
                       (key(vrf, "10.2.48.5"),  OK, 0x0B06)]
    delete_directed = [(key(vrf, "10.1.200.1"), OK, 0x0B01),
                       (key(vrf, "10.1.2.1"),   OK, 0x0B03)]

    steps = [Step("", "the load with bank 11 unowned",
                  table.load_sequence(map_value=map_word(spare_owners)), routes, unowned, load_directed),
             Step("assign", "the assignment of bank 11 to stage 6",
                  [(REGISTER_TABLE, MAP_REGISTER, map_word(assigned_owners))], routes,
                  directed=assign_directed),
             Step("delete", "the deletion of route 10.1.128.0/17 in bank 11", [delete],
                  [entry for entry in routes if entry != deleted], directed=delete_directed)]
    keys = case_keys(0x5205, routes, [load_directed, assign_directed, delete_directed])
    return Case("spare", "Spare bank 11 loaded unowned, then assigned", table, keys, steps)


# ----------------------------------------------------------------------------
# Banks moved between stages
# ----------------------------------------------------------------------------

def move_case():
    """Banks 10 and 11 change places between stages 3 and 6.

    The table keeps stage 3 in bank 3 and stage 6 in bank 6, so it is valid
    under both maps.  The root and swap writes carry ones in the register bits
    that are ignored, which read back as zero."""
    first_owners  = owners_with(bank10=3, bank11=6)
    second_owners = owners_with(bank10=6, bank11=3)
    routes = [route(0x44, "10.0.0.0",     8, 0x4400),
              route(0x44, "10.16.0.0",   12, 0x4401),
              route(0x44, "10.16.0.0",   16, 0x4402),
              route(0x44, "10.17.0.0",   16, 0x4403),
              route(0x44, "10.16.32.0",  19, 0x4404),
              route(0x44, "10.16.33.0",  24, 0x4405),
              route(0x44, "10.16.33.77", 32, 0x4406),
              route(0x44, "10.200.0.0",  13, 0x4407),
              route(0x45, "0.0.0.0",      0, 0x4500),
              route(0x45, "64.0.0.0",     2, 0x4501),
              route(0x45, "96.0.0.0",     4, 0x4502),
              route(0x45, "100.100.0.0", 16, 0x4503),
              route(0x45, "100.100.8.0", 22, 0x4504)]
    table = build(routes, owners=first_owners, placement={3: [3], 6: [6]})

    ignored = WORD_MASK & ~MAP_MASK
    swap = [(REGISTER_TABLE, MAP_REGISTER, ignored | map_word(second_owners))]
    back = [(REGISTER_TABLE, MAP_REGISTER, map_word(first_owners))]
    load = table.load_sequence(root_value=(WORD_MASK & ~ROOT_MASK) | table.root)

    directed = [(key(0x44, "10.16.33.77"), OK, 0x4406),
                (key(0x44, "10.16.40.1"),  OK, 0x4404),
                (key(0x45, "100.100.9.1"), OK, 0x4504),
                (key(0x45, "200.0.0.1"),   OK, 0x4500)]

    steps = [Step("", "the load under the first map", load, routes, directed=directed),
             Step("swap", "the exchange of banks 10 and 11 between stages 3 and 6", swap, routes,
                  directed=directed),
             Step("back", "the return to the first map", back, routes, directed=directed)]
    keys = case_keys(0x5206, routes, [directed])
    return Case("move", "Banks moved between stages under a valid table", table, keys, steps)


# ----------------------------------------------------------------------------
# Internal matches in every stage
# ----------------------------------------------------------------------------

INTERNAL_SEED   = 0x1B17
INTERNAL_VRFS   = (0x13, 0x4C, 0xA6, 0xF1)

# First result index of each macro. Stage 0's block lies at 0x7F6 to 0x7FA
# and stage 1's blocks at the starts of macros 1 to 3, so that every bit of
# a best-match index carried out of stages 0 and 1 takes both values.
INTERNAL_STARTS = (0x07F6, 0x0800, 0x1000, 0x1800)


def internal_routes():
    rng = random.Random(INTERNAL_SEED)
    routes = {}

    def add(entry):
        routes.setdefault((entry.vrf, entry.prefix, entry.length), entry)

    # Stage 0: 0 to 3 key bits, each length the longest for some top nibble
    for key_length, value in ((0, 0), (1, 1), (2, 0), (2, 3), (3, 5)):
        add(Route(value << (8 - key_length), 0, key_length - 8, 0x0E00 | key_length << 4 | value))

    # Stage 1: 4 to 7 key bits
    for _ in range(24):
        key_length = rng.randrange(4, 8)
        add(Route(rng.getrandbits(key_length) << (8 - key_length), 0, key_length - 8, rng.randrange(1, 0xFFFF)))

    # Stages 2 to 9: a nested chain at every IPv4 length, with routes beside it
    for vrf in INTERNAL_VRFS:
        address = rng.getrandbits(32)
        for length in range(33):
            add(Route(vrf, address & ipv4_mask(length), length, rng.randrange(1, 0xFFFF)))
        for _ in range(12):
            length = rng.randrange(1, 33)
            near = address & ipv4_mask(8) | rng.getrandbits(24)
            add(Route(vrf, near & ipv4_mask(length), length, rng.randrange(1, 0xFFFF)))

    return sorted(routes.values(), key=lambda entry: (entry.vrf, entry.prefix, entry.length))


def internal_case():
    """Routes of 0 to 40 key bits, so that every stage holds internal matches.

    Routes from a VRF and an IPv4 prefix never end in stage 0 or 1, so this
    table adds prefixes that end inside the VRF, each serving a block of
    VRFs.  Every key is looked up on every pipe."""
    routes = internal_routes()
    table = build(routes, result_starts=INTERNAL_STARTS)

    stages = {node.depth for node in table.tree.values() if node.internal}
    if stages != set(range(STAGES)):
        raise ValueError(f"internal matches only in stages {sorted(stages)}")

    # One stage 1 node off the chains gets bad parity, so that its keys end
    # in PARITY_ERROR while they carry stage 0's match.
    chains = {vrf >> 4 for vrf in INTERNAL_VRFS}
    broken = min((node for node in table.tree.values() if node.depth == 1 and node.path not in chains),
                 key=lambda node: node.path)
    rewrite_node(table, broken.pointer, flip=1 << 57)
    exceptions = subtree(broken, (PARITY_ERROR, 0))

    rng = random.Random(INTERNAL_SEED + 1)
    keys = case_keys(INTERNAL_SEED + 2, routes, []) + random_keys(rng, (), 64)
    load = Step("", "the load of the table with internal matches in every stage", table.load_sequence(), routes,
                exceptions)
    return Case("internal", "Internal matches in every stage", table, list(dict.fromkeys(keys)), [load])


# ----------------------------------------------------------------------------
# All cases
# ----------------------------------------------------------------------------

CASES = (main_case, rewrite_case, ones_case, carry_case, parity_case, spare_case, move_case, internal_case)


def all_cases():
    return [make() for make in CASES]
