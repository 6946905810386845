#!/bin/bash
set -uo pipefail
libs="$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# $1: the copy's enable net, $2: its test enable net, $3: its clock net
netlist() {
  cat <<NETLIST
module top (clk, a, b, c, se, q);
  input clk;
  input a;
  input b;
  input c;
  input se;
  output [1:0] q;
  wire e1;
  wire e2;
  wire n1;
  wire c2;
  wire g1;
  wire \\u_gate_split1_gclk ;
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R u_or (.A(n1), .B(c), .Y(e1));
  AO21x1_ASAP7_75t_R u_ao (.A1(b), .A2(a), .B(c), .Y(e2));
  BUFx2_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(c2));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(e1), .SE(se), .GCLK(g1));
  ICGx1_ASAP7_75t_R \\u_gate_split1  (.CLK($3), .ENA($1), .SE($2), .GCLK(\\u_gate_split1_gclk ));
  DFFHQNx1_ASAP7_75t_R u_r0 (.CLK(g1), .D(a), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_r1 (.CLK(\\u_gate_split1_gclk ), .D(b), .QN(q[1]));
endmodule
NETLIST
}

status=0
expect() {
  local want=$1 name=$2
  shift 2
  netlist "$@" > "$work/$name.v"
  python3 scripts/fold_gate_copies.py "$work/$name.v" "$work/$name.out.v" $libs > "$work/$name.log" 2>&1
  local got=$?
  if [ "$want" = pass ] && [ "$got" -eq 0 ] && ! grep -q "u_gate_split1 " "$work/$name.out.v" \
       && grep -q "u_r1 (.CLK(g1 )" "$work/$name.out.v"; then
    echo "ok   $name: folded ($(cat "$work/$name.log"))"
  elif [ "$want" = fail ] && [ "$got" -eq 1 ] && grep -q "unlike its original" "$work/$name.log"; then
    echo "ok   $name: refused ($(cat "$work/$name.log"))"
  else
    echo "FAIL $name: wanted $want, exit $got ($(cat "$work/$name.log"))"
    status=1
  fi
}

expect pass same_net e1 se clk
expect pass same_function e2 se c2
expect fail other_enable n1 se clk
expect fail other_test_enable e1 a clk
expect fail other_clock e1 se b
exit $status
