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


# Wide nets: 24 register outputs, more than a proof tries in full, so the
# proof runs on decision diagrams
WIDE = 24


def wide_netlist(body):
    ports = ', '.join('d%d' % index for index in range(WIDE))
    lines = ['module top (clk, %s);' % ports, '  input clk;']
    lines += ['  input d%d;' % index for index in range(WIDE)]
    lines.append('  sg13g2_tiehi tie (.L_HI(hi));')
    lines += ['  sg13g2_dfrbpq_1 q%d_reg (.CLK(clk), .D(d%d), .RESET_B(hi), .Q(q%d));' % (index, index, index)
              for index in range(WIDE)]
    return '\n'.join(lines + body + ['endmodule', ''])


def xor_chain(prefix, names):
    """An XOR of the nets, one after the other."""
    body = []
    last = names[0]
    for index, name in enumerate(names[1:]):
        body.append('  sg13g2_xor2_1 %s_%d (.A(%s), .B(%s), .X(%s_%d));' % (prefix, index, last, name, prefix, index))
        last = '%s_%d' % (prefix, index)
    return body, last


def xor_tree(prefix, names):
    """An XOR of the nets, in pairs."""
    body = []
    level = list(names)
    count = 0
    while len(level) > 1:
        following = []
        for first, second in zip(level[0::2], level[1::2]):
            body.append('  sg13g2_xnor2_1 %s_%d (.A(%s), .B(%s), .Y(%s_n%d));' % (prefix, count, first, second, prefix, count))
            body.append('  sg13g2_inv_1 %s_i%d (.A(%s_n%d), .Y(%s_%d));' % (prefix, count, prefix, count, prefix, count))
            following.append('%s_%d' % (prefix, count))
            count += 1
        if len(level) % 2:
            following.append(level[-1])
        level = following
    return body, level[0]


def wide_netlists(tmp_path):
    names = ['q%d' % index for index in range(WIDE)]
    chain, chain_out = xor_chain('chain', names)
    # The layout also holds the XOR with a rare AND of 20 registers
    rare = []
    last = names[0]
    for index, name in enumerate(names[1:20]):
        rare.append('  sg13g2_and2_1 rare_%d (.A(%s), .B(%s), .X(rare_%d));' % (index, last, name, index))
        last = 'rare_%d' % index
    rare.append('  sg13g2_xor2_1 rare_xor (.A(%s), .B(%s), .X(rare_out));' % (chain_out, last))
    # and the chain with one input that cancels out: q0 ^ q1 ^ q1
    cancel = ['  sg13g2_xor2_1 cancel_0 (.A(q0), .B(q1), .X(cancel_0));',
              '  sg13g2_xor2_1 cancel_1 (.A(cancel_0), .B(q1), .X(cancel_out));']
    tree, tree_out = xor_tree('tree', names)
    library = eco_cones.read_liberty([LIBERTY])
    (tmp_path / 'wide_layout.v').write_text(wide_netlist(chain + rare + cancel))
    (tmp_path / 'wide_changed.v').write_text(wide_netlist(tree + ['  sg13g2_buf_1 alone (.A(q0), .X(alone));']))
    layout = eco_cones.Netlist(str(tmp_path / 'wide_layout.v'), library)
    changed = eco_cones.Netlist(str(tmp_path / 'wide_changed.v'), library)
    return changed, layout, tree_out, chain_out


def test_wide_net_proven_on_diagrams(tmp_path):
    changed, layout, tree_out, chain_out = wide_netlists(tmp_path)
    assert len(changed.support(tree_out)) == WIDE > eco_cones.PROVE_KEYS
    equal = eco_cones.ProvenEqual(changed, layout, {tree_out: ['rare_out', chain_out]})
    assert equal[tree_out] == chain_out
    assert equal.refused == 1
    assert equal.by_diagrams == 1


def test_wide_net_with_a_rare_term_refused(tmp_path):
    changed, layout, tree_out, chain_out = wide_netlists(tmp_path)
    equal = eco_cones.ProvenEqual(changed, layout, {tree_out: ['rare_out']})
    assert tree_out not in equal
    assert equal.refused == 1


def test_input_that_cancels_out(tmp_path):
    changed, layout, tree_out, chain_out = wide_netlists(tmp_path)
    assert layout.support('cancel_out') != changed.support('alone')
    equal = eco_cones.ProvenEqual(changed, layout, {'alone': ['cancel_out']})
    assert equal['alone'] == 'cancel_out'


def test_diagram_limit_is_no_proof(tmp_path):
    changed, layout, tree_out, chain_out = wide_netlists(tmp_path)
    keys = changed.support(tree_out)
    assert eco_cones.same_function_diagrams(changed, tree_out, layout, chain_out, keys) is True
    assert eco_cones.same_function_diagrams(changed, tree_out, layout, chain_out, keys, limit=8) is None
