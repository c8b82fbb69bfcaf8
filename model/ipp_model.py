# Mousebird-IPP slice reference model

MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF

# Table codes
PORT_VLAN_WAYS = (0, 1, 2, 3)
BD_LOWER = 4
BD_UPPER = 5
INTERFACE = 6
GATEWAY = 7

# Actions
BRIDGE = 0
ROUTE = 1
DROP = 2
ERROR = 3

# Reason codes
FORWARDED = 0
NO_MATCH = 1
BD_INVALID = 2
SOURCE_IS_GATEWAY = 3
INTERFACE_INVALID = 4
TRANSIT_BD_INVALID = 5
VNI_MISMATCH = 6
PARITY_PORT_VLAN = 8
PARITY_BD = 9
PARITY_GATEWAY = 10
PARITY_INTERFACE = 11

DEPTH = {0: 256, 1: 256, 2: 256, 3: 256, 4: 256, 5: 256, 6: 256, 7: 128}


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    assert 0 <= value < (1 << width), (value, high, low)
    return value << low


def ones(value):
    return bin(value).count("1")


# Parity of 32-bit half-words

def with_parity(word, width):
    """Return word with bit 31 (and 63) set so that every half-word has even parity."""
    result = 0
    for base in range(0, width, 32):
        half = field(word, base + 30, base)
        result |= (half | ((ones(half) & 1) << 31)) << base
    return result


def parity_ok(word, width):
    return all(ones(field(word, base + 31, base)) % 2 == 0 for base in range(0, width, 32))


def width_of(table):
    return 32 if table in PORT_VLAN_WAYS else 64


# Hash of port and VLAN

def hash_index(port, vlan):
    return port ^ (vlan & 0xFF) ^ ((vlan >> 8) * 0x11)


# Descriptor

def make_descriptor(port, vlan, dmac, smac, hints=0, reserved=0):
    return (put(port, 7, 0) << 120) | (put(vlan, 11, 0) << 108) | (put(dmac, 47, 0) << 60) \
        | (put(smac, 47, 0) << 12) | put(hints, 11, 8) | put(reserved, 7, 0)


def descriptor_fields(descriptor):
    return {
        "port": field(descriptor, 127, 120),
        "vlan": field(descriptor, 119, 108),
        "dmac": field(descriptor, 107, 60),
        "smac": field(descriptor, 59, 12),
        "hints": field(descriptor, 11, 8),
    }


# Table words as written on the table-write bus

def port_vlan_word(valid, port, vlan, bd, spare=0):
    return put(valid, 30, 30) | put(port, 29, 22) | put(vlan, 21, 10) | put(bd, 9, 2) | put(spare, 1, 0)


def bd_lower_word(valid, irb, gateway, interface, flood, learn, spare_low=0, spare_high=0):
    return put(valid, 30, 30) | put(irb, 29, 29) | put(gateway, 28, 22) | put(interface, 21, 14) \
        | put(flood, 13, 13) | put(learn, 12, 12) | put(spare_low, 11, 0) | put(spare_high, 62, 32)


def bd_upper_word(vni, spare_low=0, spare_high=0):
    return put(vni, 30, 7) | put(spare_low, 6, 0) | put(spare_high, 62, 32)


def interface_word(valid, vrf, transit_bd, l3_vni, spare_low=0, spare_high=0):
    return put(valid, 30, 30) | put(vrf, 29, 20) | put(transit_bd, 19, 12) | put(spare_low, 11, 0) \
        | put(l3_vni, 62, 39) | put(spare_high, 38, 32)


def gateway_word(valid, mac):
    return put(valid, 30, 30) | put(mac >> 18, 29, 0) | put(mac & 0x3FFFF, 62, 45)


# Decision

def make_decision(action, reason=0, way=0, port=0, bd=0, vni=0, vrf=0, flood=0, learn=0, hints=0):
    return put(action, 63, 62) | put(reason, 61, 58) | put(way, 57, 56) | put(port, 55, 48) \
        | put(bd, 47, 40) | put(vni, 39, 16) | put(vrf, 15, 6) | put(flood, 5, 5) | put(learn, 4, 4) \
        | put(hints, 3, 0)


def decision_fields(decision):
    return {
        "action": field(decision, 63, 62),
        "reason": field(decision, 61, 58),
        "way": field(decision, 57, 56),
        "port": field(decision, 55, 48),
        "bd": field(decision, 47, 40),
        "vni": field(decision, 39, 16),
        "vrf": field(decision, 15, 6),
        "flood": field(decision, 5, 5),
        "learn": field(decision, 4, 4),
        "hints": field(decision, 3, 0),
    }


class Tables:
    """Contents of one slice's eight macros and its bridge-domain holding register."""

    def __init__(self, fill=0):
        self.words = {table: [fill & (MASK32 if table < 4 else MASK64)] * DEPTH[table] for table in range(8)}
        self.holding = 0

    def copy(self):
        other = Tables()
        other.words = {table: list(words) for table, words in self.words.items()}
        other.holding = self.holding
        return other

    # Apply a write of the table-write bus
    def write(self, table, address, data):
        assert 0 <= table <= 7 and 0 <= address <= 255 and 0 <= data <= MASK64
        if table in PORT_VLAN_WAYS:
            self.words[table][address] = with_parity(data & MASK32, 32)
        elif table == BD_UPPER:
            self.holding = data
        elif table == BD_LOWER:
            self.words[BD_LOWER][address] = with_parity(data, 64)
            self.words[BD_UPPER][address] = with_parity(self.holding, 64)
        elif table == INTERFACE:
            self.words[INTERFACE][address] = with_parity(data, 64)
        else:
            self.words[GATEWAY][address & 0x7F] = with_parity(data, 64)

    # Apply one MBIST write operation to every macro at one address
    def bist_write(self, op, address, data):
        for table in range(8):
            if table == GATEWAY and address >= 128:
                continue
            width = width_of(table)
            if op == 0:
                word = (1 << width) - 1 if data else 0
            else:
                pattern = (1 << width) - 1 if address & 1 else 0
                word = with_parity(pattern, width)
                if data:
                    word ^= sum(1 << (base + 31) for base in range(0, width, 32))
            self.words[table][address if table != GATEWAY else address & 0x7F] = word

    # Give the contents MBIST leaves behind
    @classmethod
    def after_mbist(cls):
        tables = cls()
        for address in range(256):
            tables.bist_write(2, address, 1)
        return tables

    # Read one bridge-domain entry as a 128-bit pair
    def bridge_domain(self, address):
        return self.words[BD_LOWER][address], self.words[BD_UPPER][address]


class Outcome:
    """A decision with the number of passes the descriptor made."""

    def __init__(self, decision, passes, recirculated=None):
        self.decision = decision
        self.passes = passes
        self.recirculated = recirculated

    def __repr__(self):
        return f"Outcome({self.decision:016x}, passes={self.passes})"


def first_pass(tables, descriptor):
    """Decide the first pass. Returns an Outcome, with recirculated set for a routed packet."""
    d = descriptor_fields(descriptor)
    index = hash_index(d["port"], d["vlan"])

    def stop(action, reason, way=0):
        return Outcome(make_decision(action, reason, way, d["port"], hints=d["hints"]), 1)

    # Read the four port-VLAN ways
    ways = [tables.words[way][index] for way in PORT_VLAN_WAYS]
    if not all(parity_ok(word, 32) for word in ways):
        return stop(ERROR, PARITY_PORT_VLAN)
    matches = [way for way, word in enumerate(ways)
               if field(word, 30, 30) and field(word, 29, 22) == d["port"] and field(word, 21, 10) == d["vlan"]]
    if not matches:
        return stop(DROP, NO_MATCH)
    way = matches[0]
    bd = field(ways[way], 9, 2)

    # Read the bridge-domain entry
    lower, upper = tables.bridge_domain(bd)
    if not (parity_ok(lower, 64) and parity_ok(upper, 64)):
        return stop(ERROR, PARITY_BD, way)
    if not field(lower, 30, 30):
        return stop(DROP, BD_INVALID, way)
    bridged = Outcome(make_decision(BRIDGE, FORWARDED, way, d["port"], bd, field(upper, 30, 7), 0,
                                    field(lower, 13, 13), field(lower, 12, 12), d["hints"]), 1)
    if not field(lower, 29, 29):
        return bridged

    # Compare with the gateway MAC
    gateway = tables.words[GATEWAY][field(lower, 28, 22)]
    if not parity_ok(gateway, 64):
        return stop(ERROR, PARITY_GATEWAY, way)
    if not field(gateway, 30, 30):
        return bridged
    gateway_mac = (field(gateway, 29, 0) << 18) | field(gateway, 62, 45)
    if d["smac"] == gateway_mac:
        return stop(DROP, SOURCE_IS_GATEWAY, way)
    if d["dmac"] != gateway_mac:
        return bridged

    # Route through the interface entry
    interface = tables.words[INTERFACE][field(lower, 21, 14)]
    if not parity_ok(interface, 64):
        return stop(ERROR, PARITY_INTERFACE, way)
    if not field(interface, 30, 30):
        return stop(DROP, INTERFACE_INVALID, way)
    carried = {"way": way, "port": d["port"], "hints": d["hints"], "vrf": field(interface, 29, 20),
               "transit_bd": field(interface, 19, 12), "l3_vni": field(interface, 62, 39)}
    return Outcome(None, 2, carried)


def second_pass(tables, carried):
    """Decide the second pass of a routed packet from what the first pass carried."""
    def stop(action, reason):
        return make_decision(action, reason, carried["way"], carried["port"], hints=carried["hints"])

    lower, upper = tables.bridge_domain(carried["transit_bd"])
    if not (parity_ok(lower, 64) and parity_ok(upper, 64)):
        return stop(ERROR, PARITY_BD)
    if not field(lower, 30, 30):
        return stop(DROP, TRANSIT_BD_INVALID)
    if field(upper, 30, 7) != carried["l3_vni"]:
        return stop(DROP, VNI_MISMATCH)
    return make_decision(ROUTE, FORWARDED, carried["way"], carried["port"], carried["transit_bd"],
                         carried["l3_vni"], carried["vrf"], field(lower, 13, 13), field(lower, 12, 12),
                         carried["hints"])


def decide(tables, descriptor, second_tables=None):
    """Return (decision, passes). The second pass reads second_tables when given."""
    outcome = first_pass(tables, descriptor)
    if outcome.passes == 1:
        return outcome.decision, 1
    return second_pass(second_tables or tables, outcome.recirculated), 2
