# Hand-worked checks of the reference model

import unittest

import ipp_model as m


def routed_tables():
    """Tables of the routed example: key (0x20, 0x010) in way 2 of index 0x30."""
    tables = m.Tables()
    tables.write(2, 0x30, m.port_vlan_word(1, 0x20, 0x010, 0x07))
    tables.write(m.BD_UPPER, 0, m.bd_upper_word(0x000777))
    tables.write(m.BD_LOWER, 0x07, m.bd_lower_word(1, 1, 0x03, 0x21, 0, 0))
    tables.write(m.GATEWAY, 0x03, m.gateway_word(1, 0x00005E000101))
    tables.write(m.INTERFACE, 0x21, m.interface_word(1, 0x155, 0x40, 0xABCDEF))
    tables.write(m.BD_UPPER, 0, m.bd_upper_word(0xABCDEF))
    tables.write(m.BD_LOWER, 0x40, m.bd_lower_word(1, 0, 0, 0, 0, 1))
    return tables


ROUTED = m.make_descriptor(0x20, 0x010, 0x00005E000101, 0x001122334455, hints=0x3)


class Hash(unittest.TestCase):
    def test_index(self):
        self.assertEqual(m.hash_index(0x12, 0x345), 0x64)
        self.assertEqual(m.hash_index(0xA5, 0xFFF), 0xA5)
        self.assertEqual(m.hash_index(0x20, 0x010), 0x30)


class Parity(unittest.TestCase):
    def test_generated(self):
        self.assertEqual(m.with_parity(0x0000_0001, 32), 0x8000_0001)
        self.assertEqual(m.with_parity(0x8000_0003, 32), 0x0000_0003)
        self.assertEqual(m.with_parity(0x0000_0001_0000_0000, 64), 0x8000_0001_0000_0000)

    def test_check(self):
        self.assertTrue(m.parity_ok(0x8000_0001, 32))
        self.assertFalse(m.parity_ok(0x0000_0001, 32))
        self.assertFalse(m.parity_ok(0x0000_0001_8000_0001, 64))

    def test_after_mbist(self):
        tables = m.Tables.after_mbist()
        self.assertEqual(tables.words[0][1], 0x7FFF_FFFF)
        self.assertEqual(tables.words[0][2], 0x8000_0000)
        self.assertEqual(tables.words[6][3], 0x7FFF_FFFF_7FFF_FFFF)
        self.assertEqual(tables.words[7][0], 0x8000_0000_8000_0000)


class Decisions(unittest.TestCase):
    def test_bridged(self):
        tables = m.Tables()
        tables.write(0, 0x64, m.port_vlan_word(1, 0x99, 0x345, 0x01))
        tables.write(1, 0x64, m.port_vlan_word(1, 0x12, 0x345, 0x05))
        tables.write(m.BD_UPPER, 0, m.bd_upper_word(0x001234))
        tables.write(m.BD_LOWER, 0x05, m.bd_lower_word(1, 0, 0, 0, 1, 0))
        descriptor = m.make_descriptor(0x12, 0x345, 0x0A0B0C0D0E0F, 0x010203040506, hints=0xA, reserved=0x5C)
        self.assertEqual(m.decide(tables, descriptor), (0x0112_0500_1234_002A, 1))

    def test_routed(self):
        self.assertEqual(m.decide(routed_tables(), ROUTED), (0x4220_40AB_CDEF_5553, 2))

    def test_source_is_gateway(self):
        descriptor = m.make_descriptor(0x20, 0x010, 0x00005E000101, 0x00005E000101, hints=0x3)
        self.assertEqual(m.decide(routed_tables(), descriptor), (0x8E20_0000_0000_0003, 1))

    def test_no_match(self):
        descriptor = m.make_descriptor(0x21, 0x010, 0, 0)
        self.assertEqual(m.decide(routed_tables(), descriptor), (0x8421_0000_0000_0000, 1))

    def test_vni_mismatch(self):
        tables = routed_tables()
        tables.write(m.BD_UPPER, 0, m.bd_upper_word(0xABCDEE))
        tables.write(m.BD_LOWER, 0x40, m.bd_lower_word(1, 0, 0, 0, 0, 1))
        self.assertEqual(m.decide(tables, ROUTED), (0x9A20_0000_0000_0003, 2))

    def test_transit_parity(self):
        tables = routed_tables()
        tables.bist_write(2, 0x40, 1)
        self.assertEqual(m.decide(tables, ROUTED), (0xE620_0000_0000_0003, 2))

    def test_port_vlan_parity_after_mbist(self):
        descriptor = m.make_descriptor(0x01, 0x000, 0, 0)
        self.assertEqual(m.decide(m.Tables.after_mbist(), descriptor), (0xE001_0000_0000_0000, 1))

    def test_upper_half_waits_for_lower_write(self):
        tables = routed_tables()
        tables.write(m.BD_UPPER, 0, m.bd_upper_word(0x111111))
        self.assertEqual(m.decide(tables, ROUTED), (0x4220_40AB_CDEF_5553, 2))
        tables.write(m.BD_LOWER, 0x40, m.bd_lower_word(1, 0, 0, 0, 0, 1))
        self.assertEqual(m.decide(tables, ROUTED), (0x9A20_0000_0000_0003, 2))

    def test_write_between_passes(self):
        old = routed_tables()
        new = old.copy()
        new.write(m.BD_UPPER, 0, m.bd_upper_word(0xABCDEF))
        new.write(m.BD_LOWER, 0x40, m.bd_lower_word(0, 0, 0, 0, 0, 1))
        self.assertEqual(m.decide(old, ROUTED, new), (0x9620_0000_0000_0003, 2))


if __name__ == "__main__":
    unittest.main()
