"""Writes a small top database with one hold buffer on each kind of path, inside openroad's Python."""

import argparse
import os

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database")
parser.add_argument("--stray", action="store_true", help="also place a filler cell under a hold buffer's name")
args = parser.parse_args()

db = odb.dbDatabase.create()
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
for flavour in ("R", "SL"):
    odb.read_lef(db, os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))

# partition abstract with one input and one output
library = odb.dbLib.create(db, "case_partition", db.getTech())
partition = odb.dbMaster.create(library, "case_partition")
partition.setType("BLOCK")
partition.setWidth(20000)
partition.setHeight(20000)
odb.dbMTerm.create(partition, "in_data", "INPUT", "SIGNAL")
odb.dbMTerm.create(partition, "hdr_data", "OUTPUT", "SIGNAL")
partition.setFrozen()

chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, "case_top")
block.setDieArea(odb.Rect(0, 0, 100000, 100000))
nets = {}


def net(name):
    if name not in nets:
        nets[name] = odb.dbNet.create(block, name)
    return nets[name]


def port(name, direction):
    odb.dbBTerm.create(net(name), name).setIoType(direction)


def cell(name, master, **pins):
    inst = odb.dbInst.create(block, db.findMaster(master) or partition, name)
    for pin, net_name in pins.items():
        inst.findITerm(pin).connect(net(net_name))


port("ev0_data", "INPUT")
port("m_axi_bid", "INPUT")
port("clk", "INPUT")
cell("u_enc0", "case_partition", in_data="to_partition", hdr_data="from_partition")

# spine registers
cell("reg_a", "SDFHx1_ASAP7_75t_R", CLK="clk", D="ev_held", SI="eco_held", QN="reg_a_q")
cell("reg_b", "SDFHx1_ASAP7_75t_R", CLK="clk", D="hdr_held_n", SI="shift_held", QN="reg_b_q")
cell("reg_c", "SDFHx1_ASAP7_75t_R", CLK="clk", D="logic_out", SI="bid_held", QN="reg_c_q")

# one buffer on each kind of path
cell("hold1", "HB4xp67_ASAP7_75t_R", A="ev0_data", Y="ev_held")
cell("hold2", "BUFx2_ASAP7_75t_R", A="reg_a_q", Y="to_repeater")
cell("repeater", "BUFx4f_ASAP7_75t_R", A="to_repeater", Y="to_partition")
cell("hold3", "HB4xp67_ASAP7_75t_R", A="from_partition", Y="hdr_held")
cell("inverter", "INVx1_ASAP7_75t_R", A="hdr_held", Y="hdr_held_n")
cell("hold4", "HB4xp67_ASAP7_75t_R", A="reg_a_q", Y="shift_held")
cell("hold5", "HB4xp67_ASAP7_75t_SL", A="reg_b_q", Y="logic_in")
cell("gate", "NAND2xp5_ASAP7_75t_R", A="logic_in", B="reg_a_q", Y="logic_out")
cell("hold6", "HB4xp67_ASAP7_75t_R", A="m_axi_bid", Y="bid_held")
cell("hold7", "HB4xp67_ASAP7_75t_R", A="reg_c_q")

# a delay cell of an eco stage
cell("eco_hold_1", "HB1xp67_ASAP7_75t_R", A="reg_c_q", Y="eco_held")

if args.stray:
    cell("hold8", "FILLERxp5_ASAP7_75t_R")

odb.write_db(db, args.database)
