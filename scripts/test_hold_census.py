"""The census scripts read a flat netlist and count which hold buffers can go."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hold_census import removable  # noqa: E402
from layout_netlist import Netlist  # noqa: E402
from power_groups import group_of  # noqa: E402

NETLIST = """module top (a, y, d);
  input a;
  output y;
  input [1:0] d;
  SDFHx1_ASAP7_75t_L \\u_x.q$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
  BUFx2_ASAP7_75t_R hold2 (.A(n2),
    .Y(n3));
  BUFx4_ASAP7_75t_R hold3 (.A(n3),
    .Y(y));
  fakeram_256x64 \\u_ram.u_ram  (.wd_in({n3,
    d[1]}),
    .clk(clk));
endmodule
"""


def make(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(NETLIST)
    return Netlist(str(path))


def test_netlist(tmp_path):
    netlist = make(tmp_path)
    assert netlist.cells["u_x.q$_DFF_P_"] == "SDFHx1_ASAP7_75t_L"
    assert netlist.driver["n1"] == ("u_x.q$_DFF_P_", "QN")
    assert netlist.input_driver("hold2") == ("hold1", "Y")
    assert netlist.pins["u_ram.u_ram"]["wd_in[1]"] == "n3"
    assert netlist.pins["u_ram.u_ram"]["wd_in[0]"] == "d[1]"
    assert {"d[0]", "d[1]", "a"} <= netlist.inputs
    assert "y" in netlist.outputs


def test_removable_chain(tmp_path):
    netlist = make(tmp_path)
    buffers = {"hold1", "hold2", "hold3"}
    delay = {"FF": {"hold1": 10.0, "hold2": 12.0, "hold3": 15.0}}
    slack = {"FF": {"hold1": 25.0, "hold2": 25.0, "hold3": 30.0}}
    # Every path passes hold1, so 25 ps pays for hold1 and hold2 but not all three.
    assert removable(buffers, netlist, slack, delay, 0.0) == {"hold1", "hold2"}
    assert removable(buffers, netlist, slack, delay, 4.0) == {"hold1"}
    slack["FF"] = dict.fromkeys(buffers, 9.0)
    assert removable(buffers, netlist, slack, delay, 0.0) == set()


def test_power_groups():
    assert group_of("hold15453", "BUFx2_ASAP7_75t_R") == "hold buffers"
    assert group_of("rebuffer12", "INVx2_ASAP7_75t_L") == "timing-repair buffers"
    assert group_of("clockgate$_170", "ICGx2_ASAP7_75t_L") == "clock tree and clock gates"
    assert group_of("u_x.q$_DFF_P_", "SDFHx1_ASAP7_75t_L") == "registers"
    assert group_of("u_bank_0.u_ram", "fakeram_256x64") == "macros"
    assert group_of("_012345_", "AO32x1_ASAP7_75t_R") == "combinational logic"
