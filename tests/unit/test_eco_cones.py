"""Tests of the ECO cone search's proof of reused nets.

A net of the changed netlist may stand for a net of the frozen layout only
when both depend on the same register outputs and ports and agree on every
value of them. These tests give the proof a wrong candidate beside a right
one, and a wrong candidate alone, on small netlists of the kit's cells.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'flow'))
import eco_cones  # noqa: E402

LIBERTY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                       'platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib')

HEADER = '''module top (clk, r, a, b);
  input clk;
  input r;
  input a;
  input b;
  sg13g2_tiehi tie (.L_HI(hi));
  sg13g2_dfrbpq_1 r_reg (.CLK(clk), .D(r), .RESET_B(hi), .Q(rq));
  sg13g2_dfrbpq_1 a_reg (.CLK(clk), .D(a), .RESET_B(hi), .Q(aq));
  sg13g2_dfrbpq_1 b_reg (.CLK(clk), .D(b), .RESET_B(hi), .Q(bq));
'''

# The layout: the reset through a buffer, the reset or'ed with a and b, and
# a or b
LAYOUT = HEADER + '''
  sg13g2_buf_1 good_buffer (.A(rq), .X(good));
  sg13g2_a21o_1 bad_gate (.A1(aq), .A2(bq), .B1(rq), .X(bad));
  sg13g2_or2_1 or_gate (.A(aq), .B(bq), .X(either));
endmodule
'''

# The change: the reset through an inverter pair, and a xor b
CHANGED = HEADER + '''
  sg13g2_inv_1 first (.A(rq), .Y(inverted));
  sg13g2_inv_1 second (.A(inverted), .Y(reset));
  sg13g2_xor2_1 xor_gate (.A(aq), .B(bq), .X(differ));
endmodule
'''


def netlists(tmp_path):
    library = eco_cones.read_liberty([LIBERTY])
    (tmp_path / 'layout.v').write_text(LAYOUT)
    (tmp_path / 'changed.v').write_text(CHANGED)
    layout = eco_cones.Netlist(str(tmp_path / 'layout.v'), library)
    changed = eco_cones.Netlist(str(tmp_path / 'changed.v'), library)
    return changed, layout


def test_liberty_is_there():
    assert os.path.exists(LIBERTY), LIBERTY


def test_wrong_candidate_before_the_right_one(tmp_path):
    changed, layout = netlists(tmp_path)
    equal = eco_cones.ProvenEqual(changed, layout, {'reset': ['bad', 'good']})
    assert 'reset' in equal
    assert equal['reset'] == 'good'
    assert equal.refused == 1


def test_same_inputs_other_function(tmp_path):
    changed, layout = netlists(tmp_path)
    equal = eco_cones.ProvenEqual(changed, layout, {'differ': ['either']})
    assert 'differ' not in equal
    assert equal.refused == 1


def test_same_function(tmp_path):
    changed, layout = netlists(tmp_path)
    keys = changed.support('reset')
    assert keys == layout.support('good') == frozenset({('pin', 'r_reg', 'Q')})
    assert eco_cones.same_function(changed, 'reset', layout, 'good', keys)
    assert not eco_cones.same_function(changed, 'differ', layout, 'either', changed.support('differ'))
