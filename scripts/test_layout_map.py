# Layout map DEF reader checks

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_map import read_def

HEADER = """VERSION 5.8 ;
DESIGN goppingen_amc ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 867888 546480 ) ;
"""

COMPONENTS = """COMPONENTS 9 ;
    - u_lane._0412_ NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - eco_hold12 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 2160 ) FS ;
    - FILLER_0_102 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 6588 1080 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 7020 1080 ) N + WEIGHT 2 ;
    - spare_g001_ao22_0 AO22x1_ASAP7_75t_L + SOURCE USER + HALO SOFT 10 0 10 0
      + FIXED ( 8100 3240 ) FN + PROPERTY note "a; b" ;
    - u_ram.u_macro fakeram_256x64
      + SOURCE NETLIST
      + WEIGHT 5
      + FIXED ( 200000 100000 ) N
      ;
    - rebuffer9 INVx2_ASAP7_75t_SL + REGION lane_0 + PLACED ( 9180 4320 ) S ;
    - loose BUFx2_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
"""

PLACED = {
    'u_lane._0412_': ('NAND2x1_ASAP7_75t_L', 4320, 1080, 'N'),
    'eco_hold12': ('BUFx2_ASAP7_75t_L', 5400, 2160, 'FS'),
    'FILLER_0_102': ('FILLERxp5_ASAP7_75t_L', 6588, 1080, 'N'),
    'TAP_7': ('TAPCELL_ASAP7_75t_L', 0, 1080, 'N'),
    'hold3': ('BUFx2_ASAP7_75t_L', 7020, 1080, 'N'),
    'spare_g001_ao22_0': ('AO22x1_ASAP7_75t_L', 8100, 3240, 'FN'),
    'u_ram.u_macro': ('fakeram_256x64', 200000, 100000, 'N'),
    'rebuffer9': ('INVx2_ASAP7_75t_SL', 9180, 4320, 'S'),
}


def read(components):
    with tempfile.NamedTemporaryFile('w', suffix='.def', delete=False) as handle:
        handle.write(HEADER + components + 'END DESIGN\n')
    try:
        return read_def(handle.name)
    finally:
        os.remove(handle.name)


def test_every_placed_component():
    units, die, components = read(COMPONENTS)
    assert units == 4000 and die == [0, 0, 867888, 546480]
    found = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    assert len(components) == len(PLACED), f'read {len(components)} of {len(PLACED)} placed components'
    assert found == PLACED, sorted(set(PLACED.items()) ^ set(found.items()))


def test_count_mismatch_fails():
    try:
        read(COMPONENTS.replace('COMPONENTS 9 ;', 'COMPONENTS 10 ;'))
    except SystemExit as error:
        assert 'declares 10 components but holds 9' in str(error), error
    else:
        raise AssertionError('a section that holds fewer components than it declares was read')


def test_unterminated_component_fails():
    try:
        read(COMPONENTS.replace('+ UNPLACED ;', '+ UNPLACED'))
    except SystemExit as error:
        assert 'unparsed component' in str(error), error
    else:
        raise AssertionError('a component without its semicolon was read')


if __name__ == "__main__":
    tests = [test_every_placed_component, test_count_mismatch_fails, test_unterminated_component_fails]
    for test in tests:
        test()
        print("%s passed" % test.__name__)
    print("%d passed, 0 failed" % len(tests))
