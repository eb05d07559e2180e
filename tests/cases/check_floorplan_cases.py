#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "# written by tests/cases/check_floorplan_cases.py, not by hand\n"

SITE = 0.48
ROW = 3.78
DIE = (800.0, 1400.0)
REACH = 150.0
WIDTHS = {"dfrbpq_1": 12.96, "nand2_1": 1.92, "nor2_1": 1.92, "a21o_1": 3.36, "inv_1": 1.44,
          "mux2_1": 4.8, "xor2_1": 3.84, "buf_1": 1.92}
TIE_WIDTH = 1.92

# spare inputs on the group's three tie cells, at most eight loads each
TIED = (
    (("dfrbpq_1", ("CLK", "D", "RESET_B")), ("mux2_1", ("A0", "A1", "S")), ("xor2_1", ("A", "B"))),
    (("a21o_1", ("A1", "A2", "B1")), ("nand2_1", ("A", "B")), ("nor2_1", ("A", "B")), ("buf_1", ("A",))),
    (("inv_1", ("A",)),),
)

# the rules on pin buffers, tie cells and spare groups, each at its edge (a
# tie of 8 loads, a tie 17 um from a macro pin, a cell 195.8 um from its group)
BASE_COMPONENTS = """\
    - u_tmpl0.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 100000 300000 ) FS ;
    - u_lane0.word_reg sg13g2_dfrbpq_1 + PLACED ( 420000 215460 ) N ;
    - u_lane1.word_reg sg13g2_dfrbpq_1 + PLACED ( 433440 215460 ) N ;
    - u_lane2.word_reg sg13g2_dfrbpq_1 + PLACED ( 446880 215460 ) N ;
    - u_lane3.word_reg sg13g2_dfrbpq_1 + PLACED ( 420000 219240 ) FS ;
    - u_core.state_reg sg13g2_dfrbpq_1 + PLACED ( 433440 219240 ) FS ;
    - u_apb.ready_reg sg13g2_dfrbpq_1 + PLACED ( 446880 219240 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 608160 578340 ) N ;
    - _20_ sg13g2_nor2_1 + PLACED ( 240000 147420 ) N ;
    - _21_ sg13g2_nor2_1 + PLACED ( 242400 147420 ) N ;
    - _22_ sg13g2_nor2_1 + PLACED ( 244800 147420 ) N ;
    - _23_ sg13g2_nor2_1 + PLACED ( 247200 147420 ) N ;
    - pinbuf_lane0_data_0 sg13g2_buf_1 + FIXED ( 78080 11340 ) N ;
    - pinbuf_slot_strobe sg13g2_buf_1 + FIXED ( 558080 11340 ) N ;
    - pinbuf_psel sg13g2_buf_1 + FIXED ( 598080 585900 ) FS ;
    - pinbuf_prdata_0 sg13g2_buf_1 + FIXED ( 618080 585900 ) FS ;
    - tie_lo_0 sg13g2_tielo + FIXED ( 298560 147420 ) N ;
    - tie_lo_1 sg13g2_tielo + FIXED ( 214320 506520 ) N ;
    - tie_hi_0 sg13g2_tiehi + FIXED ( 460320 215460 ) N ;
    - spare_g00_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIXED ( 130080 147420 ) N ;
    - spare_g00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 143520 147420 ) N ;
    - spare_g00_inv_1_0 sg13g2_inv_1 + FIXED ( 145920 147420 ) N ;
    - tie_spare_g00_0 sg13g2_tielo + FIXED ( 148320 147420 ) N ;
    - tie_spare_g00_1 sg13g2_tiehi + FIXED ( 150720 147420 ) N ;
    - spare_g01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 510240 147420 ) N ;
    - spare_g01_a21o_1_0 sg13g2_a21o_1 + FIXED ( 512640 147420 ) N ;
    - spare_g01_buf_1_0 sg13g2_buf_1 + FIXED ( 516480 147420 ) N ;
    - tie_spare_g01_0 sg13g2_tielo + FIXED ( 518880 147420 ) N ;
    - spare_g02_mux2_1_0 sg13g2_mux2_1 + FIXED ( 140160 540540 ) N ;
    - spare_g02_xor2_1_0 sg13g2_xor2_1 + FIXED ( 145440 540540 ) N ;
    - tie_spare_g02_0 sg13g2_tielo + FIXED ( 149760 540540 ) N ;
    - spare_g03_nand2_1_0 sg13g2_nand2_1 + FIXED ( 595200 480060 ) N ;
    - spare_g03_inv_1_0 sg13g2_inv_1 + FIXED ( 597600 480060 ) N ;
    - spare_g03_nor2_1_0 sg13g2_nor2_1 + FIXED ( 599520 480060 ) N ;
    - tie_spare_g03_0 sg13g2_tielo + FIXED ( 601920 480060 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 700000 500000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 700960 500000 ) N ;
    - FILLER_0_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 701440 500000 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10000 590000 ) N ;
    - FILLER_0_4 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10960 590000 ) N ;
    - FILLER_0_5 sg13g2_fill_2 + SOURCE DIST + PLACED ( 11920 590000 ) N ;
"""

BASE_PINS = """\
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -1100 ) ( 1000 1100 )
        + FIXED ( 1000 320000 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 360 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80000 360 ) N ;
    - lane1_clk + NET lane1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 200000 360 ) N ;
    - lane2_clk + NET lane2_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320000 360 ) N ;
    - lane3_clk + NET lane3_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 440000 360 ) N ;
    - slot_strobe + NET slot_strobe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 560000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 799640 180000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500000 599640 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 600000 599640 ) N ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 620000 599640 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 640000 599640 ) N ;
"""

BASE_NETS = """\
    - lane0_clk ( PIN lane0_clk ) ( u_lane0.word_reg CLK ) + USE CLOCK ;
    - lane1_clk ( PIN lane1_clk ) ( u_lane1.word_reg CLK ) + USE CLOCK ;
    - lane2_clk ( PIN lane2_clk ) ( u_lane2.word_reg CLK ) + USE CLOCK ;
    - lane3_clk ( PIN lane3_clk ) ( u_lane3.word_reg CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( u_core.state_reg CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb.ready_reg CLK ) + USE CLOCK ;
    - lane0_data[0] ( PIN lane0_data[0] ) ( pinbuf_lane0_data_0 A ) + USE SIGNAL ;
    - lane0_data_buffered[0] ( pinbuf_lane0_data_0 X ) ( u_lane0.word_reg D ) + USE SIGNAL ;
    - lane0_word ( u_lane0.word_reg Q ) ( pinbuf_slot_strobe A ) + USE SIGNAL ;
    - slot_strobe ( PIN slot_strobe ) ( pinbuf_slot_strobe X ) + USE SIGNAL ;
    - psel ( PIN psel ) ( pinbuf_psel A ) + USE SIGNAL ;
    - psel_buffered ( pinbuf_psel X ) ( _10_ A ) + USE SIGNAL ;
    - ready ( u_apb.ready_reg Q ) ( _10_ B ) + USE SIGNAL ;
    - prdata_driven[0] ( _10_ Y ) ( pinbuf_prdata_0 A ) + USE SIGNAL ;
    - prdata[0] ( PIN prdata[0] ) ( pinbuf_prdata_0 X ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) + USE SIGNAL ;
    - tie_lo_0 ( tie_lo_0 L_LO ) ( _20_ A ) ( _20_ B ) ( _21_ A ) ( _21_ B ) ( _22_ A ) ( _22_ B )
      ( _23_ A ) ( _23_ B ) + USE SIGNAL ;
    - tie_lo_1 ( tie_lo_1 L_LO ) ( u_tmpl0.u_sram.u_macro A_BIST_EN ) + USE SIGNAL ;
    - tie_hi_0 ( tie_hi_0 L_HI ) ( u_lane0.word_reg RESET_B ) ( u_lane1.word_reg RESET_B ) ( u_lane2.word_reg RESET_B )
      ( u_lane3.word_reg RESET_B ) ( u_core.state_reg RESET_B ) ( u_apb.ready_reg RESET_B ) + USE SIGNAL ;
    - spare_g00_low ( tie_spare_g00_0 L_LO ) ( spare_g00_dfrbpq_1_0 CLK ) ( spare_g00_dfrbpq_1_0 D )
      ( spare_g00_nand2_1_0 A ) ( spare_g00_nand2_1_0 B ) ( spare_g00_inv_1_0 A ) + USE SIGNAL ;
    - spare_g00_high ( tie_spare_g00_1 L_HI ) ( spare_g00_dfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_g01_low ( tie_spare_g01_0 L_LO ) ( spare_g01_nor2_1_0 A ) ( spare_g01_nor2_1_0 B ) ( spare_g01_a21o_1_0 A1 )
      ( spare_g01_a21o_1_0 A2 ) ( spare_g01_a21o_1_0 B1 ) ( spare_g01_buf_1_0 A ) + USE SIGNAL ;
    - spare_g02_low ( tie_spare_g02_0 L_LO ) ( spare_g02_mux2_1_0 A0 ) ( spare_g02_mux2_1_0 A1 ) ( spare_g02_mux2_1_0 S )
      ( spare_g02_xor2_1_0 A ) ( spare_g02_xor2_1_0 B ) + USE SIGNAL ;
    - spare_g03_low ( tie_spare_g03_0 L_LO ) ( spare_g03_nand2_1_0 A ) ( spare_g03_nand2_1_0 B ) ( spare_g03_inv_1_0 A )
      ( spare_g03_nor2_1_0 A ) ( spare_g03_nor2_1_0 B ) + USE SIGNAL ;
"""


def grid(value, step):
    return round(round(value / step) * step, 4)


def dbu(value):
    return round(value * 1000)


class Layout:
    def __init__(self):
        self.components = []
        self.nets = []
        self.spares = []
        self.units = {}
        self.group = 4

    def cell(self, name, master, x, y, status="FIXED"):
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        self.components.append(f"    - {escaped} {master} + {status} ( {dbu(x)} {dbu(y)} ) N ;")

    # four registers of the unit around (x, y), which is then its centre
    def unit(self, name, x, y):
        x, y = grid(x, SITE), grid(y, ROW)
        for index, (dx, dy) in enumerate(((-12.96, -ROW), (0.0, -ROW), (-12.96, 0.0), (0.0, 0.0))):
            self.cell(f"{name}.rd_bin[{index}]$_DFFE_PP0P_", "sg13g2_dfrbpq_1", x + dx, y + dy, "PLACED")
        self.units[name] = (x, y)

    # one cell of each kind in a row from (x, y), and its tie cells
    def spare_group(self, x, y):
        group = f"g{self.group:02d}"
        self.group += 1
        x, y = grid(x, SITE), grid(y, ROW)
        for kind, width in WIDTHS.items():
            name = f"spare_{group}_{kind}_0"
            self.cell(name, f"sg13g2_{kind}", x, y)
            self.spares.append((kind, name, (x + width / 2, y + ROW / 2)))
            x = round(x + width, 4)
        for index, loads in enumerate(TIED):
            tie = f"tie_spare_{group}_{index}"
            self.cell(tie, "sg13g2_tielo", x, y)
            x = round(x + TIE_WIDTH, 4)
            pins = " ".join(f"( spare_{group}_{kind}_0 {pin} )" for kind, names in loads for pin in names)
            self.nets.append(f"    - {tie}_net ( {tie} L_LO ) {pins} + USE SIGNAL ;")

    def reach(self, unit, kind):
        centre = self.units[unit]
        return sorted((abs(point[0] - centre[0]) + abs(point[1] - centre[1]), name)
                      for found, name, point in self.spares if found == kind
                      and abs(point[0] - centre[0]) + abs(point[1] - centre[1]) <= REACH)

    def write(self, path, note):
        components = BASE_COMPONENTS.splitlines() + self.components
        nets = BASE_NETS.rstrip("\n").split("\n")
        net_count = sum(1 for line in nets if line.startswith("    - ")) + len(self.nets)
        lines = [HEADER.rstrip("\n"), f"# {note}",
                 "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pdr ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
                 f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                 f"PINS {BASE_PINS.count(' + NET ')} ;", *BASE_PINS.rstrip("\n").split("\n"), "END PINS",
                 f"NETS {net_count} ;", *nets, *self.nets, "END NETS", "END DESIGN"]
        (HERE / path).write_text("\n".join(lines) + "\n")


# every unit of the flow settings, each with two groups of its own but the
# first two read sides; u_apb is the register of the base placement
def layout(shared):
    design = Layout()
    y = 900.0
    design.unit("u_ebr0", 240.0, y)
    design.unit("u_ebr1", 440.0, y)
    design.spare_group(321.0, y - ROW)
    if shared:
        design.spare_group(321.0, y + 2 * ROW)
    else:
        design.spare_group(221.0, y - 3 * ROW)
        design.spare_group(86.4, y - ROW)
        design.spare_group(480.0, y - 3 * ROW)
    for name, x, y in (("u_ebr2", 120.0, 1100.0), ("u_ebr3", 360.0, 1100.0), ("u_deskew", 600.0, 1100.0),
                       ("u_slot", 240.0, 1300.0)):
        design.unit(name, x, y)
        design.spare_group(x - 19.0, y + 2 * ROW)
        design.spare_group(x - 19.0, y - 3 * ROW)
    design.units["u_apb"] = (446.88 + 12.96 / 2, 219.24 + ROW / 2)
    design.spare_group(434.4, 234.36)
    design.spare_group(434.4, 207.9)
    return design


# the good case must pass only by matching: u_ebr0 taking its two nearest
# cells of a kind leaves u_ebr1 one; the shared case gives both read sides the
# same two cells of each kind, enough for either alone
def main():
    good = layout(shared=False)
    shared = layout(shared=True)
    for kind in WIDTHS:
        first = good.reach("u_ebr0", kind)
        second = good.reach("u_ebr1", kind)
        left = [name for _, name in second if name not in {name for _, name in first[:2]}]
        if len(first) != 3 or len(second) != 2 or len(left) != 1:
            sys.exit(f"check_floorplan_cases: the good case does not need a matching for {kind}")
        if [len(shared.reach(unit, kind)) for unit in ("u_ebr0", "u_ebr1")] != [2, 2]:
            sys.exit(f"check_floorplan_cases: the shared case does not give both read sides two {kind}")
    good.write("check_floorplan_good.def", "every rule met; the spare rule by kind only by matching the cells to the units")
    shared.write("check_floorplan_shared.def", "the read sides u_ebr0 and u_ebr1 share the same two spare cells of each kind")
    print("check_floorplan_cases: wrote check_floorplan_good.def and check_floorplan_shared.def")


if __name__ == "__main__":
    main()
