# Cells that the spare cell ECO adds to release 1.2's routed layout
# Written by scripts/spare_frozen.py from the spare plan; make spare-frozen-check compares it with a new one.
# The netlist check names every spare and tie, the logic check the spare flops, and the clock tree
# check the spare flops and clock gates, whose clock pins are tied low.
[frozen]
reason = "spare gates, flops and clock gates for metal-only changes, each input held low by a tie cell of its cluster, placed on sites that held fill and wired only to those ties"
except = [
    # cluster 00 in band B at (107, 186) um: 15 spares, 5 ties
    "spare_00_flop_0",
    "spare_00_clock_gate_0",
    "spare_00_delay_0",
    "spare_00_mux_0",
    "spare_00_a221oi_0",
    "spare_00_xnor_0",
    "spare_00_a22oi_0",
    "spare_00_o21ai_0",
    "spare_00_o21ai_1",
    "spare_00_a21oi_0",
    "spare_00_and_0",
    "spare_00_buffer_0",
    "spare_00_nand_0",
    "spare_00_nor_0",
    "spare_00_inv_0",
    "spare_00_tie_0",
    "spare_00_tie_1",
    "spare_00_tie_2",
    "spare_00_tie_3",
    "spare_00_tie_4",
    # cluster 01 in band B at (305, 186) um: 15 spares, 5 ties
    "spare_01_flop_0",
    "spare_01_clock_gate_0",
    "spare_01_delay_0",
    "spare_01_mux_0",
    "spare_01_a221oi_0",
    "spare_01_xnor_0",
    "spare_01_a22oi_0",
    "spare_01_o21ai_0",
    "spare_01_o21ai_1",
    "spare_01_a21oi_0",
    "spare_01_and_0",
    "spare_01_buffer_0",
    "spare_01_nand_0",
    "spare_01_nor_0",
    "spare_01_inv_0",
    "spare_01_tie_0",
    "spare_01_tie_1",
    "spare_01_tie_2",
    "spare_01_tie_3",
    "spare_01_tie_4",
    # cluster 02 in band B at (504, 186) um: 15 spares, 5 ties
    "spare_02_flop_0",
    "spare_02_clock_gate_0",
    "spare_02_delay_0",
    "spare_02_mux_0",
    "spare_02_a221oi_0",
    "spare_02_xnor_0",
    "spare_02_a22oi_0",
    "spare_02_o21ai_0",
    "spare_02_o21ai_1",
    "spare_02_a21oi_0",
    "spare_02_and_0",
    "spare_02_buffer_0",
    "spare_02_nand_0",
    "spare_02_nor_0",
    "spare_02_inv_0",
    "spare_02_tie_0",
    "spare_02_tie_1",
    "spare_02_tie_2",
    "spare_02_tie_3",
    "spare_02_tie_4",
    # cluster 03 in band B at (703, 186) um: 15 spares, 5 ties
    "spare_03_flop_0",
    "spare_03_clock_gate_0",
    "spare_03_delay_0",
    "spare_03_mux_0",
    "spare_03_a221oi_0",
    "spare_03_xnor_0",
    "spare_03_a22oi_0",
    "spare_03_o21ai_0",
    "spare_03_o21ai_1",
    "spare_03_a21oi_0",
    "spare_03_and_0",
    "spare_03_buffer_0",
    "spare_03_nand_0",
    "spare_03_nor_0",
    "spare_03_inv_0",
    "spare_03_tie_0",
    "spare_03_tie_1",
    "spare_03_tie_2",
    "spare_03_tie_3",
    "spare_03_tie_4",
    # cluster 04 in band B at (901, 186) um: 15 spares, 5 ties
    "spare_04_flop_0",
    "spare_04_clock_gate_0",
    "spare_04_delay_0",
    "spare_04_mux_0",
    "spare_04_a221oi_0",
    "spare_04_xnor_0",
    "spare_04_a22oi_0",
    "spare_04_o21ai_0",
    "spare_04_o21ai_1",
    "spare_04_a21oi_0",
    "spare_04_and_0",
    "spare_04_buffer_0",
    "spare_04_nand_0",
    "spare_04_nor_0",
    "spare_04_inv_0",
    "spare_04_tie_0",
    "spare_04_tie_1",
    "spare_04_tie_2",
    "spare_04_tie_3",
    "spare_04_tie_4",
    # cluster 05 in band B at (1100, 186) um: 15 spares, 5 ties
    "spare_05_flop_0",
    "spare_05_clock_gate_0",
    "spare_05_delay_0",
    "spare_05_mux_0",
    "spare_05_a221oi_0",
    "spare_05_xnor_0",
    "spare_05_a22oi_0",
    "spare_05_o21ai_0",
    "spare_05_o21ai_1",
    "spare_05_a21oi_0",
    "spare_05_and_0",
    "spare_05_buffer_0",
    "spare_05_nand_0",
    "spare_05_nor_0",
    "spare_05_inv_0",
    "spare_05_tie_0",
    "spare_05_tie_1",
    "spare_05_tie_2",
    "spare_05_tie_3",
    "spare_05_tie_4",
    # cluster 06 in band B at (1299, 186) um: 15 spares, 5 ties
    "spare_06_flop_0",
    "spare_06_clock_gate_0",
    "spare_06_delay_0",
    "spare_06_mux_0",
    "spare_06_a221oi_0",
    "spare_06_xnor_0",
    "spare_06_a22oi_0",
    "spare_06_o21ai_0",
    "spare_06_o21ai_1",
    "spare_06_a21oi_0",
    "spare_06_and_0",
    "spare_06_buffer_0",
    "spare_06_nand_0",
    "spare_06_nor_0",
    "spare_06_inv_0",
    "spare_06_tie_0",
    "spare_06_tie_1",
    "spare_06_tie_2",
    "spare_06_tie_3",
    "spare_06_tie_4",
    # cluster 07 in band B at (1497, 186) um: 15 spares, 5 ties
    "spare_07_flop_0",
    "spare_07_clock_gate_0",
    "spare_07_delay_0",
    "spare_07_mux_0",
    "spare_07_a221oi_0",
    "spare_07_xnor_0",
    "spare_07_a22oi_0",
    "spare_07_o21ai_0",
    "spare_07_o21ai_1",
    "spare_07_a21oi_0",
    "spare_07_and_0",
    "spare_07_buffer_0",
    "spare_07_nand_0",
    "spare_07_nor_0",
    "spare_07_inv_0",
    "spare_07_tie_0",
    "spare_07_tie_1",
    "spare_07_tie_2",
    "spare_07_tie_3",
    "spare_07_tie_4",
    # cluster 08 in band B at (1696, 186) um: 15 spares, 5 ties
    "spare_08_flop_0",
    "spare_08_clock_gate_0",
    "spare_08_delay_0",
    "spare_08_mux_0",
    "spare_08_a221oi_0",
    "spare_08_xnor_0",
    "spare_08_a22oi_0",
    "spare_08_o21ai_0",
    "spare_08_o21ai_1",
    "spare_08_a21oi_0",
    "spare_08_and_0",
    "spare_08_buffer_0",
    "spare_08_nand_0",
    "spare_08_nor_0",
    "spare_08_inv_0",
    "spare_08_tie_0",
    "spare_08_tie_1",
    "spare_08_tie_2",
    "spare_08_tie_3",
    "spare_08_tie_4",
    # cluster 09 in band B at (504, 267) um: 15 spares, 5 ties
    "spare_09_flop_0",
    "spare_09_clock_gate_0",
    "spare_09_delay_0",
    "spare_09_mux_0",
    "spare_09_a221oi_0",
    "spare_09_xnor_0",
    "spare_09_a22oi_0",
    "spare_09_o21ai_0",
    "spare_09_o21ai_1",
    "spare_09_a21oi_0",
    "spare_09_and_0",
    "spare_09_buffer_0",
    "spare_09_nand_0",
    "spare_09_nor_0",
    "spare_09_inv_0",
    "spare_09_tie_0",
    "spare_09_tie_1",
    "spare_09_tie_2",
    "spare_09_tie_3",
    "spare_09_tie_4",
    # cluster 10 in band B at (703, 267) um: 15 spares, 5 ties
    "spare_10_flop_0",
    "spare_10_clock_gate_0",
    "spare_10_delay_0",
    "spare_10_mux_0",
    "spare_10_a221oi_0",
    "spare_10_xnor_0",
    "spare_10_a22oi_0",
    "spare_10_o21ai_0",
    "spare_10_o21ai_1",
    "spare_10_a21oi_0",
    "spare_10_and_0",
    "spare_10_buffer_0",
    "spare_10_nand_0",
    "spare_10_nor_0",
    "spare_10_inv_0",
    "spare_10_tie_0",
    "spare_10_tie_1",
    "spare_10_tie_2",
    "spare_10_tie_3",
    "spare_10_tie_4",
    # cluster 11 in band B at (901, 267) um: 15 spares, 5 ties
    "spare_11_flop_0",
    "spare_11_clock_gate_0",
    "spare_11_delay_0",
    "spare_11_mux_0",
    "spare_11_a221oi_0",
    "spare_11_xnor_0",
    "spare_11_a22oi_0",
    "spare_11_o21ai_0",
    "spare_11_o21ai_1",
    "spare_11_a21oi_0",
    "spare_11_and_0",
    "spare_11_buffer_0",
    "spare_11_nand_0",
    "spare_11_nor_0",
    "spare_11_inv_0",
    "spare_11_tie_0",
    "spare_11_tie_1",
    "spare_11_tie_2",
    "spare_11_tie_3",
    "spare_11_tie_4",
    # cluster 12 in band B at (1100, 267) um: 15 spares, 5 ties
    "spare_12_flop_0",
    "spare_12_clock_gate_0",
    "spare_12_delay_0",
    "spare_12_mux_0",
    "spare_12_a221oi_0",
    "spare_12_xnor_0",
    "spare_12_a22oi_0",
    "spare_12_o21ai_0",
    "spare_12_o21ai_1",
    "spare_12_a21oi_0",
    "spare_12_and_0",
    "spare_12_buffer_0",
    "spare_12_nand_0",
    "spare_12_nor_0",
    "spare_12_inv_0",
    "spare_12_tie_0",
    "spare_12_tie_1",
    "spare_12_tie_2",
    "spare_12_tie_3",
    "spare_12_tie_4",
    # cluster 13 in band B at (1299, 267) um: 15 spares, 5 ties
    "spare_13_flop_0",
    "spare_13_clock_gate_0",
    "spare_13_delay_0",
    "spare_13_mux_0",
    "spare_13_a221oi_0",
    "spare_13_xnor_0",
    "spare_13_a22oi_0",
    "spare_13_o21ai_0",
    "spare_13_o21ai_1",
    "spare_13_a21oi_0",
    "spare_13_and_0",
    "spare_13_buffer_0",
    "spare_13_nand_0",
    "spare_13_nor_0",
    "spare_13_inv_0",
    "spare_13_tie_0",
    "spare_13_tie_1",
    "spare_13_tie_2",
    "spare_13_tie_3",
    "spare_13_tie_4",
    # cluster 14 in band A at (107, 530) um: 15 spares, 5 ties
    "spare_14_flop_0",
    "spare_14_clock_gate_0",
    "spare_14_delay_0",
    "spare_14_mux_0",
    "spare_14_a221oi_0",
    "spare_14_xnor_0",
    "spare_14_a22oi_0",
    "spare_14_o21ai_0",
    "spare_14_o21ai_1",
    "spare_14_a21oi_0",
    "spare_14_and_0",
    "spare_14_buffer_0",
    "spare_14_nand_0",
    "spare_14_nor_0",
    "spare_14_inv_0",
    "spare_14_tie_0",
    "spare_14_tie_1",
    "spare_14_tie_2",
    "spare_14_tie_3",
    "spare_14_tie_4",
    # cluster 15 in band A at (305, 530) um: 15 spares, 5 ties
    "spare_15_flop_0",
    "spare_15_clock_gate_0",
    "spare_15_delay_0",
    "spare_15_mux_0",
    "spare_15_a221oi_0",
    "spare_15_xnor_0",
    "spare_15_a22oi_0",
    "spare_15_o21ai_0",
    "spare_15_o21ai_1",
    "spare_15_a21oi_0",
    "spare_15_and_0",
    "spare_15_buffer_0",
    "spare_15_nand_0",
    "spare_15_nor_0",
    "spare_15_inv_0",
    "spare_15_tie_0",
    "spare_15_tie_1",
    "spare_15_tie_2",
    "spare_15_tie_3",
    "spare_15_tie_4",
    # cluster 16 in band A at (504, 530) um: 15 spares, 5 ties
    "spare_16_flop_0",
    "spare_16_clock_gate_0",
    "spare_16_delay_0",
    "spare_16_mux_0",
    "spare_16_a221oi_0",
    "spare_16_xnor_0",
    "spare_16_a22oi_0",
    "spare_16_o21ai_0",
    "spare_16_o21ai_1",
    "spare_16_a21oi_0",
    "spare_16_and_0",
    "spare_16_buffer_0",
    "spare_16_nand_0",
    "spare_16_nor_0",
    "spare_16_inv_0",
    "spare_16_tie_0",
    "spare_16_tie_1",
    "spare_16_tie_2",
    "spare_16_tie_3",
    "spare_16_tie_4",
    # cluster 17 in band A at (703, 530) um: 15 spares, 5 ties
    "spare_17_flop_0",
    "spare_17_clock_gate_0",
    "spare_17_delay_0",
    "spare_17_mux_0",
    "spare_17_a221oi_0",
    "spare_17_xnor_0",
    "spare_17_a22oi_0",
    "spare_17_o21ai_0",
    "spare_17_o21ai_1",
    "spare_17_a21oi_0",
    "spare_17_and_0",
    "spare_17_buffer_0",
    "spare_17_nand_0",
    "spare_17_nor_0",
    "spare_17_inv_0",
    "spare_17_tie_0",
    "spare_17_tie_1",
    "spare_17_tie_2",
    "spare_17_tie_3",
    "spare_17_tie_4",
    # cluster 18 in band A at (901, 530) um: 15 spares, 5 ties
    "spare_18_flop_0",
    "spare_18_clock_gate_0",
    "spare_18_delay_0",
    "spare_18_mux_0",
    "spare_18_a221oi_0",
    "spare_18_xnor_0",
    "spare_18_a22oi_0",
    "spare_18_o21ai_0",
    "spare_18_o21ai_1",
    "spare_18_a21oi_0",
    "spare_18_and_0",
    "spare_18_buffer_0",
    "spare_18_nand_0",
    "spare_18_nor_0",
    "spare_18_inv_0",
    "spare_18_tie_0",
    "spare_18_tie_1",
    "spare_18_tie_2",
    "spare_18_tie_3",
    "spare_18_tie_4",
    # cluster 19 in band A at (1100, 530) um: 15 spares, 5 ties
    "spare_19_flop_0",
    "spare_19_clock_gate_0",
    "spare_19_delay_0",
    "spare_19_mux_0",
    "spare_19_a221oi_0",
    "spare_19_xnor_0",
    "spare_19_a22oi_0",
    "spare_19_o21ai_0",
    "spare_19_o21ai_1",
    "spare_19_a21oi_0",
    "spare_19_and_0",
    "spare_19_buffer_0",
    "spare_19_nand_0",
    "spare_19_nor_0",
    "spare_19_inv_0",
    "spare_19_tie_0",
    "spare_19_tie_1",
    "spare_19_tie_2",
    "spare_19_tie_3",
    "spare_19_tie_4",
    # cluster 20 in band A at (1299, 530) um: 15 spares, 5 ties
    "spare_20_flop_0",
    "spare_20_clock_gate_0",
    "spare_20_delay_0",
    "spare_20_mux_0",
    "spare_20_a221oi_0",
    "spare_20_xnor_0",
    "spare_20_a22oi_0",
    "spare_20_o21ai_0",
    "spare_20_o21ai_1",
    "spare_20_a21oi_0",
    "spare_20_and_0",
    "spare_20_buffer_0",
    "spare_20_nand_0",
    "spare_20_nor_0",
    "spare_20_inv_0",
    "spare_20_tie_0",
    "spare_20_tie_1",
    "spare_20_tie_2",
    "spare_20_tie_3",
    "spare_20_tie_4",
    # cluster 21 in band A at (1497, 530) um: 15 spares, 5 ties
    "spare_21_flop_0",
    "spare_21_clock_gate_0",
    "spare_21_delay_0",
    "spare_21_mux_0",
    "spare_21_a221oi_0",
    "spare_21_xnor_0",
    "spare_21_a22oi_0",
    "spare_21_o21ai_0",
    "spare_21_o21ai_1",
    "spare_21_a21oi_0",
    "spare_21_and_0",
    "spare_21_buffer_0",
    "spare_21_nand_0",
    "spare_21_nor_0",
    "spare_21_inv_0",
    "spare_21_tie_0",
    "spare_21_tie_1",
    "spare_21_tie_2",
    "spare_21_tie_3",
    "spare_21_tie_4",
    # cluster 22 in band A at (1696, 530) um: 15 spares, 5 ties
    "spare_22_flop_0",
    "spare_22_clock_gate_0",
    "spare_22_delay_0",
    "spare_22_mux_0",
    "spare_22_a221oi_0",
    "spare_22_xnor_0",
    "spare_22_a22oi_0",
    "spare_22_o21ai_0",
    "spare_22_o21ai_1",
    "spare_22_a21oi_0",
    "spare_22_and_0",
    "spare_22_buffer_0",
    "spare_22_nand_0",
    "spare_22_nor_0",
    "spare_22_inv_0",
    "spare_22_tie_0",
    "spare_22_tie_1",
    "spare_22_tie_2",
    "spare_22_tie_3",
    "spare_22_tie_4",
    # cluster 23 in band A at (305, 658) um: 15 spares, 5 ties
    "spare_23_flop_0",
    "spare_23_clock_gate_0",
    "spare_23_delay_0",
    "spare_23_mux_0",
    "spare_23_a221oi_0",
    "spare_23_xnor_0",
    "spare_23_a22oi_0",
    "spare_23_o21ai_0",
    "spare_23_o21ai_1",
    "spare_23_a21oi_0",
    "spare_23_and_0",
    "spare_23_buffer_0",
    "spare_23_nand_0",
    "spare_23_nor_0",
    "spare_23_inv_0",
    "spare_23_tie_0",
    "spare_23_tie_1",
    "spare_23_tie_2",
    "spare_23_tie_3",
    "spare_23_tie_4",
    # cluster 24 in band A at (504, 658) um: 15 spares, 5 ties
    "spare_24_flop_0",
    "spare_24_clock_gate_0",
    "spare_24_delay_0",
    "spare_24_mux_0",
    "spare_24_a221oi_0",
    "spare_24_xnor_0",
    "spare_24_a22oi_0",
    "spare_24_o21ai_0",
    "spare_24_o21ai_1",
    "spare_24_a21oi_0",
    "spare_24_and_0",
    "spare_24_buffer_0",
    "spare_24_nand_0",
    "spare_24_nor_0",
    "spare_24_inv_0",
    "spare_24_tie_0",
    "spare_24_tie_1",
    "spare_24_tie_2",
    "spare_24_tie_3",
    "spare_24_tie_4",
    # cluster 25 in band A at (703, 658) um: 15 spares, 5 ties
    "spare_25_flop_0",
    "spare_25_clock_gate_0",
    "spare_25_delay_0",
    "spare_25_mux_0",
    "spare_25_a221oi_0",
    "spare_25_xnor_0",
    "spare_25_a22oi_0",
    "spare_25_o21ai_0",
    "spare_25_o21ai_1",
    "spare_25_a21oi_0",
    "spare_25_and_0",
    "spare_25_buffer_0",
    "spare_25_nand_0",
    "spare_25_nor_0",
    "spare_25_inv_0",
    "spare_25_tie_0",
    "spare_25_tie_1",
    "spare_25_tie_2",
    "spare_25_tie_3",
    "spare_25_tie_4",
    # cluster 26 in band A at (901, 658) um: 15 spares, 5 ties
    "spare_26_flop_0",
    "spare_26_clock_gate_0",
    "spare_26_delay_0",
    "spare_26_mux_0",
    "spare_26_a221oi_0",
    "spare_26_xnor_0",
    "spare_26_a22oi_0",
    "spare_26_o21ai_0",
    "spare_26_o21ai_1",
    "spare_26_a21oi_0",
    "spare_26_and_0",
    "spare_26_buffer_0",
    "spare_26_nand_0",
    "spare_26_nor_0",
    "spare_26_inv_0",
    "spare_26_tie_0",
    "spare_26_tie_1",
    "spare_26_tie_2",
    "spare_26_tie_3",
    "spare_26_tie_4",
    # cluster 27 in band A at (1100, 658) um: 15 spares, 5 ties
    "spare_27_flop_0",
    "spare_27_clock_gate_0",
    "spare_27_delay_0",
    "spare_27_mux_0",
    "spare_27_a221oi_0",
    "spare_27_xnor_0",
    "spare_27_a22oi_0",
    "spare_27_o21ai_0",
    "spare_27_o21ai_1",
    "spare_27_a21oi_0",
    "spare_27_and_0",
    "spare_27_buffer_0",
    "spare_27_nand_0",
    "spare_27_nor_0",
    "spare_27_inv_0",
    "spare_27_tie_0",
    "spare_27_tie_1",
    "spare_27_tie_2",
    "spare_27_tie_3",
    "spare_27_tie_4",
    # cluster 28 in band A at (1299, 658) um: 15 spares, 5 ties
    "spare_28_flop_0",
    "spare_28_clock_gate_0",
    "spare_28_delay_0",
    "spare_28_mux_0",
    "spare_28_a221oi_0",
    "spare_28_xnor_0",
    "spare_28_a22oi_0",
    "spare_28_o21ai_0",
    "spare_28_o21ai_1",
    "spare_28_a21oi_0",
    "spare_28_and_0",
    "spare_28_buffer_0",
    "spare_28_nand_0",
    "spare_28_nor_0",
    "spare_28_inv_0",
    "spare_28_tie_0",
    "spare_28_tie_1",
    "spare_28_tie_2",
    "spare_28_tie_3",
    "spare_28_tie_4",
    # cluster 29 in band A at (1497, 658) um: 15 spares, 5 ties
    "spare_29_flop_0",
    "spare_29_clock_gate_0",
    "spare_29_delay_0",
    "spare_29_mux_0",
    "spare_29_a221oi_0",
    "spare_29_xnor_0",
    "spare_29_a22oi_0",
    "spare_29_o21ai_0",
    "spare_29_o21ai_1",
    "spare_29_a21oi_0",
    "spare_29_and_0",
    "spare_29_buffer_0",
    "spare_29_nand_0",
    "spare_29_nor_0",
    "spare_29_inv_0",
    "spare_29_tie_0",
    "spare_29_tie_1",
    "spare_29_tie_2",
    "spare_29_tie_3",
    "spare_29_tie_4",
    # cluster 30 in band A at (305, 787) um: 15 spares, 5 ties
    "spare_30_flop_0",
    "spare_30_clock_gate_0",
    "spare_30_delay_0",
    "spare_30_mux_0",
    "spare_30_a221oi_0",
    "spare_30_xnor_0",
    "spare_30_a22oi_0",
    "spare_30_o21ai_0",
    "spare_30_o21ai_1",
    "spare_30_a21oi_0",
    "spare_30_and_0",
    "spare_30_buffer_0",
    "spare_30_nand_0",
    "spare_30_nor_0",
    "spare_30_inv_0",
    "spare_30_tie_0",
    "spare_30_tie_1",
    "spare_30_tie_2",
    "spare_30_tie_3",
    "spare_30_tie_4",
    # cluster 31 in band A at (504, 787) um: 15 spares, 5 ties
    "spare_31_flop_0",
    "spare_31_clock_gate_0",
    "spare_31_delay_0",
    "spare_31_mux_0",
    "spare_31_a221oi_0",
    "spare_31_xnor_0",
    "spare_31_a22oi_0",
    "spare_31_o21ai_0",
    "spare_31_o21ai_1",
    "spare_31_a21oi_0",
    "spare_31_and_0",
    "spare_31_buffer_0",
    "spare_31_nand_0",
    "spare_31_nor_0",
    "spare_31_inv_0",
    "spare_31_tie_0",
    "spare_31_tie_1",
    "spare_31_tie_2",
    "spare_31_tie_3",
    "spare_31_tie_4",
    # cluster 32 in band A at (703, 787) um: 15 spares, 5 ties
    "spare_32_flop_0",
    "spare_32_clock_gate_0",
    "spare_32_delay_0",
    "spare_32_mux_0",
    "spare_32_a221oi_0",
    "spare_32_xnor_0",
    "spare_32_a22oi_0",
    "spare_32_o21ai_0",
    "spare_32_o21ai_1",
    "spare_32_a21oi_0",
    "spare_32_and_0",
    "spare_32_buffer_0",
    "spare_32_nand_0",
    "spare_32_nor_0",
    "spare_32_inv_0",
    "spare_32_tie_0",
    "spare_32_tie_1",
    "spare_32_tie_2",
    "spare_32_tie_3",
    "spare_32_tie_4",
    # cluster 33 in band A at (901, 787) um: 15 spares, 5 ties
    "spare_33_flop_0",
    "spare_33_clock_gate_0",
    "spare_33_delay_0",
    "spare_33_mux_0",
    "spare_33_a221oi_0",
    "spare_33_xnor_0",
    "spare_33_a22oi_0",
    "spare_33_o21ai_0",
    "spare_33_o21ai_1",
    "spare_33_a21oi_0",
    "spare_33_and_0",
    "spare_33_buffer_0",
    "spare_33_nand_0",
    "spare_33_nor_0",
    "spare_33_inv_0",
    "spare_33_tie_0",
    "spare_33_tie_1",
    "spare_33_tie_2",
    "spare_33_tie_3",
    "spare_33_tie_4",
    # cluster 34 in band A at (1100, 787) um: 15 spares, 5 ties
    "spare_34_flop_0",
    "spare_34_clock_gate_0",
    "spare_34_delay_0",
    "spare_34_mux_0",
    "spare_34_a221oi_0",
    "spare_34_xnor_0",
    "spare_34_a22oi_0",
    "spare_34_o21ai_0",
    "spare_34_o21ai_1",
    "spare_34_a21oi_0",
    "spare_34_and_0",
    "spare_34_buffer_0",
    "spare_34_nand_0",
    "spare_34_nor_0",
    "spare_34_inv_0",
    "spare_34_tie_0",
    "spare_34_tie_1",
    "spare_34_tie_2",
    "spare_34_tie_3",
    "spare_34_tie_4",
    # cluster 35 in band A at (1299, 787) um: 15 spares, 5 ties
    "spare_35_flop_0",
    "spare_35_clock_gate_0",
    "spare_35_delay_0",
    "spare_35_mux_0",
    "spare_35_a221oi_0",
    "spare_35_xnor_0",
    "spare_35_a22oi_0",
    "spare_35_o21ai_0",
    "spare_35_o21ai_1",
    "spare_35_a21oi_0",
    "spare_35_and_0",
    "spare_35_buffer_0",
    "spare_35_nand_0",
    "spare_35_nor_0",
    "spare_35_inv_0",
    "spare_35_tie_0",
    "spare_35_tie_1",
    "spare_35_tie_2",
    "spare_35_tie_3",
    "spare_35_tie_4",
    # cluster 36 in band A at (1497, 787) um: 15 spares, 5 ties
    "spare_36_flop_0",
    "spare_36_clock_gate_0",
    "spare_36_delay_0",
    "spare_36_mux_0",
    "spare_36_a221oi_0",
    "spare_36_xnor_0",
    "spare_36_a22oi_0",
    "spare_36_o21ai_0",
    "spare_36_o21ai_1",
    "spare_36_a21oi_0",
    "spare_36_and_0",
    "spare_36_buffer_0",
    "spare_36_nand_0",
    "spare_36_nor_0",
    "spare_36_inv_0",
    "spare_36_tie_0",
    "spare_36_tie_1",
    "spare_36_tie_2",
    "spare_36_tie_3",
    "spare_36_tie_4",
    # cluster 37 in band A at (305, 916) um: 15 spares, 5 ties
    "spare_37_flop_0",
    "spare_37_clock_gate_0",
    "spare_37_delay_0",
    "spare_37_mux_0",
    "spare_37_a221oi_0",
    "spare_37_xnor_0",
    "spare_37_a22oi_0",
    "spare_37_o21ai_0",
    "spare_37_o21ai_1",
    "spare_37_a21oi_0",
    "spare_37_and_0",
    "spare_37_buffer_0",
    "spare_37_nand_0",
    "spare_37_nor_0",
    "spare_37_inv_0",
    "spare_37_tie_0",
    "spare_37_tie_1",
    "spare_37_tie_2",
    "spare_37_tie_3",
    "spare_37_tie_4",
    # cluster 38 in band A at (504, 916) um: 15 spares, 5 ties
    "spare_38_flop_0",
    "spare_38_clock_gate_0",
    "spare_38_delay_0",
    "spare_38_mux_0",
    "spare_38_a221oi_0",
    "spare_38_xnor_0",
    "spare_38_a22oi_0",
    "spare_38_o21ai_0",
    "spare_38_o21ai_1",
    "spare_38_a21oi_0",
    "spare_38_and_0",
    "spare_38_buffer_0",
    "spare_38_nand_0",
    "spare_38_nor_0",
    "spare_38_inv_0",
    "spare_38_tie_0",
    "spare_38_tie_1",
    "spare_38_tie_2",
    "spare_38_tie_3",
    "spare_38_tie_4",
    # cluster 39 in band A at (703, 916) um: 15 spares, 5 ties
    "spare_39_flop_0",
    "spare_39_clock_gate_0",
    "spare_39_delay_0",
    "spare_39_mux_0",
    "spare_39_a221oi_0",
    "spare_39_xnor_0",
    "spare_39_a22oi_0",
    "spare_39_o21ai_0",
    "spare_39_o21ai_1",
    "spare_39_a21oi_0",
    "spare_39_and_0",
    "spare_39_buffer_0",
    "spare_39_nand_0",
    "spare_39_nor_0",
    "spare_39_inv_0",
    "spare_39_tie_0",
    "spare_39_tie_1",
    "spare_39_tie_2",
    "spare_39_tie_3",
    "spare_39_tie_4",
    # cluster 40 in band A at (901, 916) um: 15 spares, 5 ties
    "spare_40_flop_0",
    "spare_40_clock_gate_0",
    "spare_40_delay_0",
    "spare_40_mux_0",
    "spare_40_a221oi_0",
    "spare_40_xnor_0",
    "spare_40_a22oi_0",
    "spare_40_o21ai_0",
    "spare_40_o21ai_1",
    "spare_40_a21oi_0",
    "spare_40_and_0",
    "spare_40_buffer_0",
    "spare_40_nand_0",
    "spare_40_nor_0",
    "spare_40_inv_0",
    "spare_40_tie_0",
    "spare_40_tie_1",
    "spare_40_tie_2",
    "spare_40_tie_3",
    "spare_40_tie_4",
    # cluster 41 in band A at (1100, 916) um: 15 spares, 5 ties
    "spare_41_flop_0",
    "spare_41_clock_gate_0",
    "spare_41_delay_0",
    "spare_41_mux_0",
    "spare_41_a221oi_0",
    "spare_41_xnor_0",
    "spare_41_a22oi_0",
    "spare_41_o21ai_0",
    "spare_41_o21ai_1",
    "spare_41_a21oi_0",
    "spare_41_and_0",
    "spare_41_buffer_0",
    "spare_41_nand_0",
    "spare_41_nor_0",
    "spare_41_inv_0",
    "spare_41_tie_0",
    "spare_41_tie_1",
    "spare_41_tie_2",
    "spare_41_tie_3",
    "spare_41_tie_4",
    # cluster 42 in band A at (1299, 916) um: 15 spares, 5 ties
    "spare_42_flop_0",
    "spare_42_clock_gate_0",
    "spare_42_delay_0",
    "spare_42_mux_0",
    "spare_42_a221oi_0",
    "spare_42_xnor_0",
    "spare_42_a22oi_0",
    "spare_42_o21ai_0",
    "spare_42_o21ai_1",
    "spare_42_a21oi_0",
    "spare_42_and_0",
    "spare_42_buffer_0",
    "spare_42_nand_0",
    "spare_42_nor_0",
    "spare_42_inv_0",
    "spare_42_tie_0",
    "spare_42_tie_1",
    "spare_42_tie_2",
    "spare_42_tie_3",
    "spare_42_tie_4",
    # cluster 43 in band A at (1497, 916) um: 15 spares, 5 ties
    "spare_43_flop_0",
    "spare_43_clock_gate_0",
    "spare_43_delay_0",
    "spare_43_mux_0",
    "spare_43_a221oi_0",
    "spare_43_xnor_0",
    "spare_43_a22oi_0",
    "spare_43_o21ai_0",
    "spare_43_o21ai_1",
    "spare_43_a21oi_0",
    "spare_43_and_0",
    "spare_43_buffer_0",
    "spare_43_nand_0",
    "spare_43_nor_0",
    "spare_43_inv_0",
    "spare_43_tie_0",
    "spare_43_tie_1",
    "spare_43_tie_2",
    "spare_43_tie_3",
    "spare_43_tie_4",
    # cluster 44 in band channel at (901, 72) um: 15 spares, 5 ties
    "spare_44_flop_0",
    "spare_44_clock_gate_0",
    "spare_44_delay_0",
    "spare_44_mux_0",
    "spare_44_a221oi_0",
    "spare_44_xnor_0",
    "spare_44_a22oi_0",
    "spare_44_o21ai_0",
    "spare_44_o21ai_1",
    "spare_44_a21oi_0",
    "spare_44_and_0",
    "spare_44_buffer_0",
    "spare_44_nand_0",
    "spare_44_nor_0",
    "spare_44_inv_0",
    "spare_44_tie_0",
    "spare_44_tie_1",
    "spare_44_tie_2",
    "spare_44_tie_3",
    "spare_44_tie_4",
]
