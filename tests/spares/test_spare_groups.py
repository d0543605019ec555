import json
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spare_groups.py"

# CELLS
# Widths in um and signal pins of the kit's cells, enough for the fixtures.
CELLS = {
    "sdfrbpq_1": (16.8, ["CLK", "D", "RESET_B", "SCD", "SCE"], ["Q"]),
    "dlygate4sd3_1": (4.32, ["A"], ["X"]),
    "dlygate4sd1_1": (3.84, ["A"], ["X"]),
    "tielo": (1.92, [], ["L_LO"]),
    "inv_1": (1.44, ["A"], ["Y"]),
    "inv_4": (2.88, ["A"], ["Y"]),
    "nand2_1": (1.92, ["A", "B"], ["Y"]),
    "nor2_1": (1.92, ["A", "B"], ["Y"]),
    "a21oi_1": (2.4, ["A1", "A2", "B1"], ["Y"]),
    "o21ai_1": (2.4, ["A1", "A2", "B1"], ["Y"]),
    "mux2_1": (4.8, ["A0", "A1", "S"], ["X"]),
    "xor2_1": (3.84, ["A", "B"], ["X"]),
    "antennanp": (1.44, ["A"], []),
    "tiehi": (1.92, [], ["L_HI"]),
    "buf_1": (1.92, ["A"], ["X"]),
    "fill_1": (0.48, [], []),
}
ROWS = [
    ["sdfrbpq_1", "dlygate4sd3_1", "dlygate4sd1_1", "dlygate4sd1_1", "tielo"],
    ["inv_1", "inv_1", "inv_4", "nand2_1", "nand2_1", "nor2_1", "nor2_1", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1", "antennanp", "tiehi"],
]
ROW_HEIGHT = 3.78
PART_SIZE = (100.0, 100.0)


def cell_lef():
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO DesignType STRING ;", "END PROPERTYDEFINITIONS",
             "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.48 BY 3.78 ;", "END CoreSite"]
    for kind, (width, inputs, outputs) in CELLS.items():
        lines += [f"MACRO sg13g2_{kind}", "  CLASS CORE ;", f"  SIZE {width} BY {ROW_HEIGHT} ;"]
        for pin, direction, use in [(pin, "INPUT", "SIGNAL") for pin in inputs] + [(pin, "OUTPUT", "SIGNAL") for pin in outputs] + \
                [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT", "      LAYER Metal1 ;",
                      "        RECT 0 0 0.2 0.2 ;", "    END", f"  END {pin}"]
        lines.append(f"END sg13g2_{kind}")
    return "\n".join(lines + ["END LIBRARY", ""])


def macro_lef():
    lines = []
    for name, (width, height) in [("RM_TEST_256x32", (200.0, 150.0)), ("trk_part", PART_SIZE)]:
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;", "  PIN clk", "    DIRECTION INPUT ;",
                  "    USE SIGNAL ;", "  END clk", f"END {name}"]
    return "\n".join(lines + ["END LIBRARY", ""])


def tech_lef():
    lines = ["LAYER Metal1", "  TYPE ROUTING ;", "END Metal1"]
    for number in (1, 2):
        lines += [f"Via Via{number}_XY DEFAULT", f"  LAYER Metal{number} ;", "    RECT -0.1 -0.1 0.1 0.1 ;", f"  LAYER Via{number} ;",
                  "    RECT -0.1 -0.1 0.1 0.1 ;", f"  LAYER Metal{number + 1} ;", "    RECT -0.1 -0.1 0.1 0.1 ;", f"END Via{number}_XY"]
    return "\n".join(lines + ["END LIBRARY", ""])


def dbu(value):
    return round(value * 1000)


# LAYOUT
class Layout:
    def __init__(self, design, die):
        self.design, self.die = design, die
        self.components, self.nets, self.regions, self.tie_routes = {}, {}, [], {}

    def cell(self, name, master, x, y, orient="N"):
        self.components[name] = [master, x, y, orient]

    def group(self, number, x, y, leave_out=()):
        prefix = f"spare_{number:02d}"
        low = []
        index = 0
        for row, cells in enumerate(ROWS):
            at = x
            for kind in cells:
                name = f"{prefix}_{index:02d}_{kind}"
                index += 1
                if name in leave_out:
                    self.components.pop(name, None)
                    continue
                self.cell(name, f"sg13g2_{kind}", at, y + row * ROW_HEIGHT, "N" if row == 0 else "FS")
                at += CELLS[kind][0]
                low += [(name, pin) for pin in CELLS[kind][1]]
                if kind == "tielo":
                    low.append((name, "L_LO"))
                if kind == "tiehi":
                    self.nets[f"{prefix}_high"] = [(name, "L_HI")]
        self.nets[f"{prefix}_low"] = low
        top = y + ROW_HEIGHT
        self.tie_routes[f"{prefix}_low"] = [f"Metal2 ( {dbu(x + 1)} {dbu(y + 1)} ) ( * {dbu(top + 1)} )",
                                            f"Metal1 ( {dbu(x + 1)} {dbu(top + 1)} ) ( {dbu(x + 28)} * )",
                                            f"Metal1 ( {dbu(x + 1)} {dbu(top + 1)} ) Via1_XY",
                                            f"Metal1 ( {dbu(x + 5)} {dbu(top + 1)} ) RECT ( -100 -80 100 80 )",
                                            f"Metal1 ( {dbu(x + 9)} {dbu(top + 1)} ) via1_array"]

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;", "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.die[0])} {dbu(self.die[1])} ) ;",
                 "VIAS 1 ;", "    - via1_array + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + ROWCOL 1 2 ;", "END VIAS"]
        if self.regions is not None:
            lines.append(f"REGIONS {len(self.regions)} ;")
            for name, (x0, y0, x1, y1) in self.regions:
                lines.append(f"    - {name} ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) + TYPE FENCE ;")
            lines.append("END REGIONS")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for index, (name, (master, x, y, orient)) in enumerate(self.components.items()):
            split = "\n      " if index % 3 == 0 else " "
            lines.append(f"    - {name} {master}{split}+ SOURCE DIST + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS"]
        lines.append(f"NETS {len(self.nets)} ;")
        for name, ends in self.nets.items():
            text = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " + USE SIGNAL"
            routes = self.tie_routes.get(name, [])
            if routes:
                text += "\n      + ROUTED " + "\n      NEW ".join(routes)
            lines.append(text + " ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def partition():
    layout = Layout("trk_part", (1000.0, 600.0))
    layout.group(0, 100.0, 100.0)
    layout.group(1, 400.0, 100.0)
    layout.cell("u_sram.u_macro", "RM_TEST_256x32", 700.0, 300.0)
    layout.cell("FILLER_0", "sg13g2_fill_1", 600.0, 500.0)
    units = {
        "u_part_regs.value\\[3\\]$_DFF_PN0_": (120.0, 130.0),
        "u_part_regs.state_reg": (140.0, 70.0),
        "u_loop_update.state\\[0\\]$_DFF_PN0_": (420.0, 130.0),
        "u_loop_update.u_divider.stage": (250.0, 250.0),
        "u_loop_update.u_smoother.sum": (380.0, 80.0),
        "u_loop_update.u_smoother.acc": (450.0, 60.0),
        "u_lane_capture.u_core_side_reset.sync": (110.0, 60.0),
        "u_lane_capture.read_pointer\\[1\\]$_DFF_PN0_": (90.0, 140.0),
        "u_lane_capture.u_position.count": (200.0, 150.0),
        "u_misc.logic_0": (300.0, 200.0),
        "u_misc.logic_1": (550.0, 250.0),
    }
    for name, (x, y) in units.items():
        layout.cell(name, "sg13g2_buf_1", x, y)
    layout.nets["clk"] = [("PIN", "clk"), ("u_part_regs.state_reg", "A")]
    layout.nets["logic_net"] = [("u_misc.logic_0", "X"), ("u_misc.logic_1", "A")]
    layout.tie_routes["logic_net"] = ["Metal3 ( 300000 200000 ) ( 550000 * )", "Metal2 ( 300000 200000 ) Via2_XY"]
    layout.regions = [("lane_capture", (850.0, 450.0, 990.0, 590.0))]
    return layout


def top():
    layout = Layout("trk_top", (400.0, 600.0))
    for part in range(4):
        layout.cell(f"u_part{part}", "trk_part", 20.0, 20.0 + 120.0 * part)
    for number, (x, y) in enumerate([(200.0, 100.0), (200.0, 140.0), (200.0, 180.0), (50.0, 520.0)]):
        layout.group(number, x, y)
    units = {
        "u_axi_regs.write_address\\[6\\]$_DFFE_PN0P_": (220.0, 150.0),
        "u_top_regs.state_reg": (230.0, 130.0),
        "u_meas_collector.level\\[0\\]$_DFF_PN0_": (240.0, 160.0),
        "u_deskew_ctrl.phase": (210.0, 170.0),
    }
    units.update({f"u_column{stage}.stage_reg": (150.0, 100.0 + 20.0 * stage) for stage in range(4)})
    for name, (x, y) in units.items():
        layout.cell(name, "sg13g2_buf_1", x, y)
    layout.regions = None
    return layout


# RUNS
class SpareGroups(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="spare_groups_"))
        self.addCleanup(lambda: subprocess.run(["rm", "-rf", str(self.folder)]))
        for name, text in [("cells.lef", cell_lef()), ("macros.lef", macro_lef()), ("tech.lef", tech_lef())]:
            (self.folder / name).write_text(text)

    def check(self, level, layout, *extra, lef=True):
        design = self.folder / f"{level}.def"
        if layout is not None:
            design.write_text(layout if isinstance(layout, str) else layout.text())
        command = [sys.executable, str(SCRIPT), level, "--def", str(design), "--cell-lef", str(self.folder / "cells.lef"),
                   "--tech-lef", str(self.folder / "tech.lef"), "--out", str(self.folder / "report.txt"), *extra]
        if lef:
            command += ["--lef", str(self.folder / "macros.lef")]
        run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        self.assertEqual(run.stdout, (self.folder / "report.txt").read_text())
        return run.returncode, set(re.findall(r"^FAIL\s+(\S+):", run.stdout, re.M)), run.stdout

    def patch(self, counts):
        path = self.folder / "patch.json"
        path.write_text(json.dumps(counts))
        return str(path)

    def assertFails(self, result, rules):
        code, failed, text = result
        self.assertEqual((code, failed), (1, rules), text)
        self.assertTrue(text.endswith(f"spare groups: FAIL ({len(rules)} rules)\n"), text)

    # GOOD LEVELS
    def test_good_partition_passes(self):
        code, failed, text = self.check("trk_part", partition())
        self.assertEqual((code, failed), (0, set()), text)
        self.assertTrue(text.endswith("spare groups: PASS\n"), text)
        self.assertRegex(text, r"(?m)^spare_01 +415\.\d\d +103\.78 +2 +18 ")
        self.assertRegex(text, r"(?m)^PASS  reach/loop_update: 1 groups within 100 um of its 1 cells")

    def test_good_top_passes(self):
        code, failed, text = self.check("trk_top", top(), "--patch", self.patch({"nor2_1": 3, "mux2_1": 1}))
        self.assertEqual((code, failed), (0, set()), text)
        self.assertRegex(text, r"(?m)^PASS  reserve: 3 groups .* nor2_1 6/6")

    # FAULTS
    def test_group_missing_a_cell(self):
        layout = partition()
        layout.group(1, 400.0, 100.0, leave_out={"spare_01_05_inv_1"})
        self.assertFails(self.check("trk_part", layout), {"mix"})

    def test_input_not_tied(self):
        layout = partition()
        layout.nets["spare_00_low"].remove(("spare_00_08_nand2_1", "B"))
        self.assertFails(self.check("trk_part", layout), {"inputs"})
        layout.nets["spare_00_low"].remove(("spare_00_00_sdfrbpq_1", "CLK"))
        layout.nets["clock"] = [("PIN", "clk"), ("spare_00_00_sdfrbpq_1", "CLK")]
        result = self.check("trk_part", layout)
        self.assertFails(result, {"inputs"})
        self.assertIn("spare_00_00_sdfrbpq_1 CLK is on clock, not on spare_00_low", result[2])

    def test_output_with_a_load(self):
        layout = partition()
        layout.nets["spare_load"] = [("spare_01_09_nand2_1", "Y"), ("u_misc.logic_1", "A")]
        self.assertFails(self.check("trk_part", layout), {"outputs"})

    def test_tie_net_on_metal3(self):
        layout = partition()
        layout.tie_routes["spare_01_low"] += ["Metal2 ( 401000 101000 ) Via2_XY", "Metal3 ( 401000 101000 ) ( 420000 * )"]
        self.assertFails(self.check("trk_part", layout), {"tie_layers"})

    def test_tie_net_with_foreign_pin(self):
        layout = partition()
        layout.nets["spare_00_low"].append(("u_misc.logic_0", "A"))
        self.assertFails(self.check("trk_part", layout), {"tie_pins"})

    def test_group_in_a_fence(self):
        layout = partition()
        layout.regions.append(("u_sram.read_data_fence", (90.0, 95.0, 160.0, 102.0)))
        self.assertFails(self.check("trk_part", layout), {"fence"})

    def test_group_near_an_sram(self):
        layout = partition()
        layout.cell("u_sram.u_macro", "RM_TEST_256x32", 436.0, 90.0)
        self.assertFails(self.check("trk_part", layout), {"sram"})

    def test_gap_in_a_row(self):
        layout = partition()
        layout.components["spare_00_17_tiehi"][1] += 0.48
        self.assertFails(self.check("trk_part", layout), {"rows"})

    def test_unit_out_of_reach(self):
        layout = partition()
        for name in ("u_loop_update.u_smoother.sum", "u_loop_update.u_smoother.acc"):
            layout.cell(name, "sg13g2_buf_1", 250.0, 300.0)
        self.assertFails(self.check("trk_part", layout), {"reach/smoother"})

    def test_cell_out_of_spread(self):
        layout = partition()
        layout.cell("u_misc.logic_1", "sg13g2_buf_1", 900.0, 300.0)
        self.assertFails(self.check("trk_part", layout), {"spread"})

    def test_reserve_short(self):
        code, failed, text = self.check("trk_top", top(), "--patch", self.patch({"nor2_1": 4}))
        self.assertFails((code, failed, text), {"reserve"})
        self.assertIn("nor2_1: 6 held, 8 needed", text)

    def test_group_off_the_edges(self):
        layout = top()
        layout.group(3, 50.0, 300.0)
        self.assertFails(self.check("trk_top", layout), {"edge"})

    def test_too_few_groups_near_a_unit(self):
        layout = top()
        layout.group(2, 200.0, 400.0)
        self.assertFails(self.check("trk_top", layout), {"reach/axi_regs", "reach/top_regs", "reach/meas_collector", "reach/deskew_ctrl"})

    # INPUTS
    def test_missing_def_fails_every_rule(self):
        code, failed, text = self.check("trk_part", None)
        self.assertEqual(code, 1, text)
        self.assertEqual(failed, {"input", "count", "mix", "rows", "inputs", "outputs", "tie_pins", "tie_layers", "fence", "sram", "spread", "reach"}, text)

    def test_cut_short_def_fails(self):
        text = partition().text()
        code, failed, report = self.check("trk_part", text[:text.index("END NETS")])
        self.assertEqual(code, 1, report)
        self.assertIn("input", failed, report)

    def test_unparsed_component_fails(self):
        text = partition().text().replace("+ PLACED ( 700000 300000 ) N", "+ PLACED 700000 300000 N")
        self.assertFails(self.check("trk_part", text), {"input"})

    def test_missing_regions_fails(self):
        layout = partition()
        layout.regions = None
        self.assertFails(self.check("trk_part", layout), {"input", "fence"})

    def test_top_without_partition_lef_fails(self):
        self.assertFails(self.check("trk_top", top(), lef=False), {"input", "edge"})

    def test_bad_patch_fails(self):
        self.assertFails(self.check("trk_top", top(), "--patch", self.patch(["nor2_1", 4])), {"reserve"})


if __name__ == "__main__":
    unittest.main()
