import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import memory_test  # noqa: E402
from memory_test import Fault, run  # noqa: E402

CASES = os.path.join(os.path.dirname(__file__), '..', 'cases', 'memory_test')


def fail_word(port, element, background, address):
    return 1 << 31 | port << 24 | element << 16 | background << 12 | address


@pytest.mark.parametrize('mask, port', [(0x555, 0), (0xAAA, 1), (0x200, 9), (0x800, 11)])
def test_masks_of_the_specification(mask, port):
    result = run(mask)
    assert result.port_fail == mask
    assert result.first == (port, 1, 0, 0)
    assert result.fail == fail_word(port, 1, 0, 0)
    assert result.status == 0x2 | 0x8 | mask << 4


def test_words_of_mask_0x555():
    result = run(0x555)
    assert (result.status, result.fail) == (0x0000555A, 0x80010000)


def test_no_mask_no_fail():
    result = run(0)
    assert (result.status, result.fail, result.port_fail, result.first) == (0x2, 0, 0, None)


@pytest.mark.parametrize('port', range(12))
def test_single_port_mask(port):
    result = run(1 << port)
    assert result.port_fail == 1 << port
    assert result.first == (port, 1, 0, 0)


def test_phase_a_before_phase_b():
    # port 10 runs with the single-port macros, port 9 after them
    assert run(0x600).first == (10, 1, 0, 0)
    assert run(0xA00).first == (9, 1, 0, 0)


@pytest.mark.parametrize('mask', [0, 0x555, 0xFFF])
def test_access_cycles(mask):
    assert run(mask).access_cycles == 20480
    assert run(mask, Fault('stuck1', 2, 9, bit=3)).access_cycles == 20480


@pytest.mark.parametrize('port, address, bit', [(0, 0, 0), (3, 100, 5), (7, 511, 63), (8, 31, 31), (9, 200, 2),
                                                (11, 511, 0)])
def test_stuck_at(port, address, bit):
    one = run(0, Fault('stuck1', port, address, bit=bit))
    assert one.port_fail == 1 << port
    assert one.first == (port, 1, 0, address)
    zero = run(0, Fault('stuck0', port, address, bit=bit))
    assert zero.port_fail == 1 << port
    assert zero.first == (port, 2, 0, address)
    assert zero.fail == fail_word(port, 2, 0, address)


def test_stuck_at_on_both_ports_of_a_segment_macro():
    result = run(0, Fault('stuck1', 10, 77, bit=9, both_ports=True))
    assert result.port_fail == 1 << 10 | 1 << 11
    assert result.first == (10, 1, 0, 77)


def test_transition_faults():
    assert run(0, Fault('no-rise', 4, 300, bit=7)).first == (4, 2, 0, 300)
    assert run(0, Fault('no-fall', 4, 300, bit=7)).first == (4, 3, 0, 300)
    assert run(0, Fault('no-fall', 4, 300, bit=7), start=1).first == (4, 1, 0, 300)


def test_port_b_starts_from_port_a_pattern():
    # port A's test leaves alternating 0 in every word, so an odd bit of port B starts at 1
    assert run(0, Fault('no-fall', 9, 12, bit=3)).first == (9, 1, 0, 12)
    assert run(0, Fault('no-fall', 9, 12, bit=2)).first == (9, 3, 0, 12)


@pytest.mark.parametrize('address, word', [(7, 3), (3, 7), (0, 511), (511, 0)])
def test_alias(address, word):
    result = run(0, Fault('alias', 6, address, word=word))
    assert result.port_fail == 1 << 6
    assert result.first == (6, 1, 0, max(address, word))


def test_coupling():
    rise_up = run(0, Fault('coupling', 1, 40, bit=4, victim=41, trigger='rise', effect='invert'))
    assert rise_up.first == (1, 1, 0, 41)
    rise_down = run(0, Fault('coupling', 1, 40, bit=4, victim=39, trigger='rise', effect='invert'))
    assert rise_down.first == (1, 2, 0, 39)
    fall_set = run(0, Fault('coupling', 1, 40, bit=4, victim=39, trigger='fall', effect='1'))
    assert fall_set.first == (1, 3, 0, 39)
    for result in (rise_up, rise_down, fall_set):
        assert result.port_fail == 1 << 1


# a rise or fall at address 40 forces the bit of its neighbour above (41) or below (39)
@pytest.mark.parametrize('trigger, effect, victim, element', [
    ('rise', '0', 41, 4), ('rise', '0', 39, 2), ('rise', '1', 41, 1), ('rise', '1', 39, 3),
    ('fall', '0', 41, 2), ('fall', '0', 39, 4), ('fall', '1', 41, 5), ('fall', '1', 39, 3),
])
def test_idempotent_coupling_found_by_its_element(trigger, effect, victim, element):
    result = run(0, Fault('coupling', 1, 40, bit=4, victim=victim, trigger=trigger, effect=effect))
    assert result.first == (1, element, 0, victim)


def test_coupling_on_every_write():
    # the victim is cleared while it holds 0 in element 1, so it shows only after element 1 has written it to 1
    result = run(0, Fault('coupling', 5, 40, bit=4, victim=41, trigger='write', effect='0'))
    assert result.first == (5, 2, 0, 41)
    assert result.port_fail == 1 << 5


def test_lowest_port_in_one_cycle():
    assert run(0x080, Fault('stuck1', 5, 0, bit=1)).first == (5, 1, 0, 0)
    assert run(0x020, Fault('stuck1', 7, 0, bit=1)).first == (5, 1, 0, 0)
    assert run(0x020, Fault('stuck1', 7, 0, bit=1)).port_fail == 0x0A0


def test_first_fail_kept():
    # the masked port fails at address 0, the stuck bit later in the same element
    result = run(0x001, Fault('stuck1', 3, 40, bit=7))
    assert result.first == (0, 1, 0, 0)
    assert result.port_fail == 0x009


@pytest.mark.parametrize('fault', [
    Fault('stuck1', 12, 0),
    Fault('stuck1', 8, 0, bit=32),
    Fault('alias', 0, 5, word=5),
    Fault('coupling', 0, 5, victim=5),
    Fault('stuck0', 3, 0, both_ports=True),
    Fault('short', 0, 0),
])
def test_bad_fault_refused(fault):
    with pytest.raises(ValueError):
        run(0, fault)


def test_command_line(capsys):
    assert memory_test.main(['--mask', '0x555']) == 0
    assert capsys.readouterr().out.split() == ['MBIST_STATUS', '0x0000555A', 'MBIST_FAIL', '0x80010000',
                                               'access_cycles', '20480']
    assert memory_test.main(['--fault', 'stuck1', '--port', '9', '--address', '0x10', '--bit', '31']) == 0
    assert 'MBIST_FAIL 0x89010010' in capsys.readouterr().out
    assert memory_test.main(['--fault', 'stuck1', '--port', '9', '--bit', '32']) == 2


def test_expected_files_are_current(tmp_path):
    memory_test.write_cases(str(tmp_path))
    for name in ('masks.hex', 'faults.hex'):
        with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name


def test_every_listed_fault_is_found():
    with open(os.path.join(CASES, 'faults.hex')) as cases:
        rows = [line.split() for line in cases if not line.startswith('//')]
    assert len(rows) == len(memory_test.fault_cases())
    for row in rows:
        assert int(row[-1], 16) >> 31 == 1, row
