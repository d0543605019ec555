{
  "netlist": "build/trk_top_eco2/final.v",
  "cells": [
    {
      "name": "writable_decode",
      "kind": "mux2_1",
      "inputs": {
        "A0": "_00906_",
        "A1": "_00922_",
        "S": "_00897_"
      },
      "output": "revb_writable_decode",
      "near": "u_axi_regs",
      "note": "Offset 0x004 exactly (_00922_) while address bit 6 is 0, bits 4 and 3 both set (_00906_) while it is 1. With the offset known and aligned these three bits mean 0x058 in the top page, and in a partition page they only occur at offsets that are already writable or unknown."
    },
    {
      "name": "id_select_n",
      "kind": "nand2_1",
      "inputs": {
        "A": "_01381_",
        "B": "_01383_"
      },
      "output": "revb_id_select_n",
      "near": "u_top_regs",
      "note": "Low for a read of offset 0x000 from idle. _01383_ is idle, read, address[11:4] zero and bit 3 clear. _01381_ adds bit 2 clear but also fires for lane 2 with reference_lane[1] set (ID bit 9), which _01383_ removes."
    },
    {
      "name": "id_bit0_in_n",
      "kind": "inv_1",
      "inputs": {
        "A": "_01106_"
      },
      "output": "revb_id_bit0_in_n",
      "near": "u_top_regs",
      "note": "Complement of read_data[0]'s inverted read value."
    },
    {
      "name": "id_bit0",
      "kind": "nand2_1",
      "inputs": {
        "A": "revb_id_select_n",
        "B": "revb_id_bit0_in_n"
      },
      "output": "revb_id_bit0_n",
      "near": "u_top_regs",
      "note": "Inverted read value of read_data[0], held high on an ID read, so ID bit 0 reads 0."
    },
    {
      "name": "id_bit1",
      "kind": "nand2_1",
      "inputs": {
        "A": "revb_id_select_n",
        "B": "net3777"
      },
      "output": "revb_id_bit1",
      "near": "u_top_regs",
      "note": "Read value of read_data[1] outside an ID read. Tapped where net3777 runs north past the groups to _08696_."
    },
    {
      "name": "id_bit1_n",
      "kind": "inv_1",
      "inputs": {
        "A": "revb_id_bit1"
      },
      "output": "revb_id_bit1_n",
      "near": "u_top_regs",
      "note": "Inverted read value of read_data[1], held low on an ID read, so ID bit 1 reads 1."
    },
    {
      "name": "epoch_enable",
      "kind": "nor2_1",
      "inputs": {
        "A": "revb_top_write_n",
        "B": "net5503"
      },
      "output": "revb_epoch_enable",
      "near": "u_top_regs",
      "note": "Load of the 24 EPOCH_PERIOD flops: the top write while request_address[6] is 0. net5503 is the copy of request_address[6] that rebuffer5506 drives from (1867, 3402) to (1895, 2775) um."
    },
    {
      "name": "epoch_enable_n",
      "kind": "inv_1",
      "inputs": {
        "A": "revb_epoch_enable"
      },
      "output": "_02377_",
      "near": "u_top_regs",
      "note": "Active-low load, on the net that the NAND3 drove before."
    },
    {
      "name": "top_write",
      "kind": "inv_1",
      "inputs": {
        "A": "revb_top_write_n"
      },
      "output": "revb_top_write",
      "near": "u_top_regs",
      "note": "The top write, active high."
    },
    {
      "name": "most_write_n",
      "kind": "nand2_1",
      "inputs": {
        "A": "net5503",
        "B": "revb_top_write"
      },
      "output": "revb_most_write_n",
      "near": "u_top_regs",
      "note": "Low for a top write with request_address[6] set; drives the run of about 250 um to the collector."
    },
    {
      "name": "take_level_old_n",
      "kind": "inv_1",
      "inputs": {
        "A": "revb_take_level_old"
      },
      "output": "revb_take_level_old_n",
      "near": "u_meas_collector",
      "note": "Complement of the old select, level > level_most."
    },
    {
      "name": "take_level",
      "kind": "nand2_1",
      "inputs": {
        "A": "revb_take_level_old_n",
        "B": "revb_most_write_n"
      },
      "output": "_02356_",
      "near": "u_meas_collector",
      "note": "Select of level_most[7:0]: level > level_most or the write. Drives the a22oi muxes, inverter _09850_ and rebuffer3831 as before."
    },
    {
      "name": "most_level8",
      "kind": "mux2_1",
      "inputs": {
        "A0": "\\u_meas_collector.level[8]",
        "A1": "_02376_",
        "S": "revb_most_write_n"
      },
      "output": "revb_level_most8_next",
      "near": "u_meas_collector",
      "note": "Synthesis reduced level_most[8]'s next state to level[8] or level_most[8] (_09869_, net _02376_), without the select, so the write takes level[8] in front of the flop's D pin instead."
    }
  ],
  "moves": [
    {
      "instance": "_08417_",
      "pin": "B1",
      "to": "revb_writable_decode",
      "note": "The a21oi that clears the writable term takes 0x004 or 0x058."
    },
    {
      "instance": "_08601_",
      "pin": "A1",
      "to": "revb_id_bit0_n",
      "note": "read_data[0] next-state o21ai."
    },
    {
      "instance": "_08696_",
      "pin": "A2",
      "to": "revb_id_bit1_n",
      "note": "read_data[1] next-state o21ai."
    },
    {
      "instance": "_09870_",
      "pin": "Y",
      "to": "revb_top_write_n",
      "note": "The NAND3 of idle, request, top access and write leaves the flops' enable net."
    },
    {
      "instance": "_09849_",
      "pin": "Y",
      "to": "revb_take_level_old",
      "note": "The comparator's a21oi leaves the select net."
    },
    {
      "instance": "\\u_meas_collector.level_most[8]$_DFFE_PP0P_",
      "pin": "D",
      "to": "revb_level_most8_next",
      "note": "level_most[8] takes the new next state; the pin of _09869_'s output sits on the flop, away from the select's trunk."
    }
  ]
}
