import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "handoff"))

from compare_views import compare

LEF = """# generated-by: layout tool 1
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 40.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.104 0.084 10.128 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.916 20.112 20 20.136 ;
    END
  END data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 20 40 ;
  END
END block
END LIBRARY
"""

LIBERTY = """library (block_slow) {
  type ("data") {
    base_type : array;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      capacitance : 1.5;
    }
    bus("data") {
      bus_type : data;
      direction : output;
      pin("data[0]") {
        direction : output;
      }
    }
  }
}
"""

NETLIST = """module block (clk,
    data);
 input clk;
 output [0:0] data;

 BUFx2_ASAP7_75t_L u_buffer (.A(clk), .Y(data[0]));
endmodule
"""


def write(folder, lef=LEF, liberty=LIBERTY, netlist=NETLIST):
    folder.mkdir()
    (folder / "block.lef").write_text(lef)
    (folder / "block_slow.lib").write_text(liberty)
    (folder / "block.v").write_text(netlist)
    return folder


def check(tmp_path, **views):
    reference = write(tmp_path / "reference")
    return compare(reference, write(tmp_path / "views", **views), "block", ["slow"])


def test_equal_views_pass(tmp_path):
    notes, failures = check(tmp_path, lef=LEF.replace("layout tool 1", "layout tool 2").replace("20.0 BY", "20 BY"))
    assert failures == []
    assert notes[0] == "LEF: 2 pins, 2 shapes on M4, M5, 2 obstruction statements"


def test_moved_pin_fails(tmp_path):
    _, failures = check(tmp_path, lef=LEF.replace("0 10.104 0.084 10.128", "0 10.152 0.084 10.176"))
    assert failures == ["LEF pin clk: RECT 0 10.104 0.084 10.128 in the reference, RECT 0 10.152 0.084 10.176 in the views"]


def test_pin_on_another_layer_fails(tmp_path):
    _, failures = check(tmp_path, lef=LEF.replace("LAYER M5", "LAYER M4"))
    assert failures == ["LEF pin data[0]: LAYER M5 in the reference, LAYER M4 in the views"]


def test_pin_order_fails(tmp_path):
    clk = LEF[LEF.index("  PIN clk"):LEF.index("  PIN data[0]")]
    data = LEF[LEF.index("  PIN data[0]"):LEF.index("  OBS")]
    _, failures = check(tmp_path, lef=LEF.replace(clk + data, data + clk))
    assert failures[0].startswith("LEF pin order: same entries in another order")


def test_outline_fails(tmp_path):
    _, failures = check(tmp_path, lef=LEF.replace("SIZE 20.0 BY 40.0", "SIZE 20.0 BY 40.27"))
    assert failures[0].startswith("LEF header and macro: only in the reference ['block SIZE 20 BY 40']")


def test_liberty_direction_fails(tmp_path):
    _, failures = check(tmp_path, liberty=LIBERTY.replace("direction : input;", "direction : output;"))
    assert failures[0].startswith("Liberty slow pins:")


def test_netlist_port_order_fails(tmp_path):
    _, failures = check(tmp_path, netlist=NETLIST.replace("(clk,\n    data)", "(data,\n    clk)"))
    assert failures[0].startswith("netlist ports: same entries in another order")


def test_missing_view_cannot_pass(tmp_path):
    reference = write(tmp_path / "reference")
    views = write(tmp_path / "views")
    (views / "block_slow.lib").unlink()
    with pytest.raises(OSError):
        compare(reference, views, "block", ["slow"])


def test_unterminated_lef_cannot_pass(tmp_path):
    with pytest.raises(ValueError):
        check(tmp_path, lef=LEF[:LEF.index("  END data[0]")])
