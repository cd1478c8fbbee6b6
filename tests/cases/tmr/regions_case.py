# Write the test databases of check_tmr_regions.py: a small slice with three
# columns in which every cell stands where it must, and one broken copy per
# rule.
#
#   openroad -python -exit tests/cases/tmr/regions_case.py OUT_DIR

import os
import sys

import odb

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LETTERS = "abc"
DBU = 1000

# Columns in um, as the floorplan records them: a west, b middle, c east,
# with a 15 um channel between each two
COLUMNS = {"a": (10.08, 7.56, 90.24, 113.4), "b": (105.12, 7.56, 185.28, 113.4),
           "c": (200.16, 7.56, 280.32, 113.4)}

# Nets from which a domain's voter reads another domain's copy, where that is
# not the register output itself
READS = {("b", "a"): "b_copy_a", ("c", "a"): "c_copy_a", ("c", "b"): "c_copy_b"}


def build():
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(LEF_DIR, "sg13g2_tech.lef"))
    library = odb.read_lef(database, os.path.join(LEF_DIR, "sg13g2_stdcell.lef"))
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "pfb_slice")
    block.setDieArea(odb.Rect(0, 0, 290400, 120960))
    for letter, box in COLUMNS.items():
        record = " ".join(str(round(value * DBU)) for value in box)
        odb.dbStringProperty.create(block, f"pfb_fence_domain_{letter}", "{" + record + "}")

    nets = {}

    def net(name):
        if name not in nets:
            nets[name] = odb.dbNet.create(block, name)
        return nets[name]

    def port(name, direction):
        bterm = odb.dbBTerm.create(net(name), name)
        bterm.setIoType(direction)

    def cell(master, name, x, y, pins):
        inst = odb.dbInst.create(block, library.findMaster(master), name)
        for pin, net_name in pins.items():
            inst.findITerm(pin).connect(net(net_name))
        inst.setLocation(round(x * DBU), round(y * DBU))
        inst.setPlacementStatus("PLACED")
        return inst

    port("clk", "INPUT")
    port("scan_en", "INPUT")
    for letter in LETTERS:
        port(f"smp_{letter}_valid", "INPUT")
        port(f"chan_{letter}_valid", "OUTPUT")

    # Shared scan enable, buffered once in column b for all three domains
    cell("sg13g2_buf_4", "input1", 140.16, 94.5, {"A": "scan_en", "X": "scan_enable"})

    # Per domain: clock root, register, voter, input gate and output buffer
    for letter in LETTERS:
        x = COLUMNS[letter][0] + 4.8
        prefix = f"u_domain_{letter}"
        cell("sg13g2_buf_16", f"clock_root_{letter}", x, 11.34, {"A": "clk", "X": f"clk_{letter}"})
        cell("sg13g2_tiehi", f"{prefix}/tie_reset", x, 18.9, {"L_HI": f"{prefix}/reset_n"})
        cell("sg13g2_tielo", f"{prefix}/tie_scan", x + 4.8, 18.9, {"L_LO": f"{prefix}/scan_data"})
        cell("sg13g2_sdfrbpq_1", f"{prefix}/r_q_reg", x, 26.46,
             {"CLK": f"clk_{letter}", "D": f"{prefix}/next", "RESET_B": f"{prefix}/reset_n",
              "SCD": f"{prefix}/scan_data", "SCE": "scan_enable", "Q": f"state_{letter}"})
        copy = {source: READS.get((letter, source), f"state_{source}") for source in LETTERS}
        cell("sg13g2_nand2_1", f"{prefix}/u_vote/n1", x, 34.02,
             {"A": copy["a"], "B": copy["b"], "Y": f"{prefix}/x1"})
        cell("sg13g2_nand2_1", f"{prefix}/u_vote/n2", x + 4.8, 34.02,
             {"A": copy["b"], "B": copy["c"], "Y": f"{prefix}/x2"})
        cell("sg13g2_nand2_1", f"{prefix}/u_vote/n3", x + 9.6, 34.02,
             {"A": copy["a"], "B": copy["c"], "Y": f"{prefix}/x3"})
        cell("sg13g2_nand3_1", f"{prefix}/u_vote/m", x, 41.58,
             {"A": f"{prefix}/x1", "B": f"{prefix}/x2", "C": f"{prefix}/x3", "Y": f"{prefix}/voted"})
        cell("sg13g2_buf_1", f"input_{letter}", x, 49.14, {"A": f"smp_{letter}_valid", "X": f"smp_{letter}"})
        cell("sg13g2_and2_1", f"{prefix}/gate", x, 56.7,
             {"A": f"{prefix}/voted", "B": f"smp_{letter}", "X": f"{prefix}/next"})
        cell("sg13g2_buf_1", f"{prefix}/output", x, 64.26, {"A": f"{prefix}/voted", "X": f"chan_{letter}_valid"})

    # Copies between domains
    # Copy a reaches voter b through a repair buffer in column b, which is
    # allowed because it serves domain b alone, and voter c through one in
    # its own column. Copy b reaches voter c through an inverter pair in
    # column b. Every other copy is read straight from its register.
    cell("sg13g2_buf_1", "rebuffer1", 110.4, 71.82, {"A": "state_a", "X": "b_copy_a"})
    cell("sg13g2_buf_1", "rebuffer2", 60.0, 71.82, {"A": "state_a", "X": "c_copy_a"})
    cell("sg13g2_inv_1", "rebuffer3", 150.0, 71.82, {"A": "state_b", "Y": "copy_b_n"})
    cell("sg13g2_inv_2", "rebuffer4", 155.0, 71.82, {"A": "copy_b_n", "Y": "c_copy_b"})
    cell("sg13g2_antennanp", "ANTENNA_1", 150.0, 79.38, {"A": "state_b"})

    # Fill in both channels
    cell("sg13g2_fill_2", "FILLER_0_0", 92.16, 11.34, {})
    cell("sg13g2_decap_4", "FILLER_0_1", 187.2, 11.34, {})
    return database, block


def write(database, directory, name, expected):
    odb.write_db(database, os.path.join(directory, f"regions_{name}.odb"))
    with open(os.path.join(directory, f"regions_{name}.expect"), "w") as out:
        out.write(expected + "\n")


def drop_fence(block, letter):
    odb.dbProperty.destroy(odb.dbStringProperty.find(block, f"pfb_fence_domain_{letter}"))


# Each broken case: the message that the check must give, and the change
CASES = {
    "moved_buffer": ("region rebuffer2 (sg13g2_buf_1) carries copy a and stands in region b (sinks c)",
                     lambda block: block.findInst("rebuffer2").setLocation(120000, 71820)),
    "channel": ("channel clock_root_b (sg13g2_buf_16) carries a shared input and stands in channel a|b",
                lambda block: block.findInst("clock_root_b").setLocation(93600, 11340)),
    "served": ("serves clock_root_c (sg13g2_buf_16) carries a shared input to domain c alone",
               lambda block: block.findInst("clock_root_c").setLocation(170400, 11340)),
    "undecided": ("undecided rebuffer1 (sg13g2_buf_1): an input pin is not connected",
                  lambda block: block.findInst("rebuffer1").findITerm("A").disconnect()),
    "unplaced": ("unparsed input1 (sg13g2_buf_4): not placed",
                 lambda block: block.findInst("input1").setPlacementStatus("NONE")),
    "no_column_c": ("FAIL: no fence of domain c", lambda block: drop_fence(block, "c")),
    "no_fences": ("FAIL: the database has no domain fences",
                  lambda block: [drop_fence(block, letter) for letter in LETTERS]),
}


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    database, block = build()
    write(database, directory, "good", "PASS")
    for name, (expected, change) in CASES.items():
        database, block = build()
        change(block)
        write(database, directory, name, expected)

    # A file that is no database
    with open(os.path.join(directory, "regions_unreadable.odb"), "w") as out:
        out.write("no database\n")
    with open(os.path.join(directory, "regions_unreadable.expect"), "w") as out:
        out.write("not an OpenDB Database\n")


main()
