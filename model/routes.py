# ============================================================================
# routes.py  Route list and brute-force longest-prefix match
# ============================================================================

from dataclasses import dataclass

from .fields import KEY_BITS, MISS, OK, VRF_BITS


# A route of negative length ends inside the VRF. Its key prefix is the top
# 8 + length bits of the VRF, so it serves a block of VRFs, and its prefix
# is zero. The routes file keeps the length as a two's-complement byte.
@dataclass(frozen=True)
class Route:
    vrf:      int
    prefix:   int
    length:   int
    next_hop: int

    @classmethod
    def from_fields(cls, vrf, prefix, length_field, next_hop):
        return cls(vrf, prefix, length_field - 0x100 if length_field & 0x80 else length_field, next_hop)

    @property
    def length_field(self):
        return self.length & 0xFF

    @property
    def key_length(self):
        return VRF_BITS + self.length

    @property
    def key_prefix(self):
        return self.vrf << 32 | self.prefix

    def covers(self, key):
        shift = KEY_BITS - self.key_length
        return key >> shift == self.key_prefix >> shift


def ipv4_mask(length):
    return ((1 << length) - 1) << (32 - length)


def check_routes(routes):
    seen = set()
    for route in routes:
        if not 0 <= route.vrf <= 0xFF:
            raise ValueError(f"VRF out of range: {route}")
        if not -VRF_BITS <= route.length <= 32:
            raise ValueError(f"prefix length out of range: {route}")
        if not 0 <= route.next_hop <= 0xFFFF:
            raise ValueError(f"next hop out of range: {route}")
        if route.length >= 0 and (route.prefix & ~ipv4_mask(route.length) & 0xFFFFFFFF or route.prefix >> 32):
            raise ValueError(f"bits set below the prefix length: {route}")
        if route.length < 0 and (route.prefix or route.vrf & ((1 << -route.length) - 1)):
            raise ValueError(f"bits set below the prefix length: {route}")

        identity = (route.vrf, route.prefix, route.length)
        if identity in seen:
            raise ValueError(f"route listed twice: {route}")
        seen.add(identity)


# ----------------------------------------------------------------------------
# Brute force
# ----------------------------------------------------------------------------

class BruteForce:
    """Scans every route of the key's VRF, and those that end inside the VRF,
    and keeps the longest that covers the key."""

    def __init__(self, routes):
        check_routes(routes)
        self.by_vrf = {}
        self.wide   = []
        for route in routes:
            if route.length < 0:
                self.wide.append(route)
            else:
                self.by_vrf.setdefault(route.vrf, []).append(route)

    def lookup(self, key):
        best = None
        for route in self.by_vrf.get(key >> 32, []) + self.wide:
            if route.covers(key) and (best is None or route.length > best.length):
                best = route
        if best is None:
            return MISS, 0
        return OK, best.next_hop
