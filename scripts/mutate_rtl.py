#!/usr/bin/env python3
# =============================================================================
# mutate_rtl.py
# Copies a level's RTL with one mutation applied
# =============================================================================
"""Usage: mutate_rtl.py NAME OUT_DIR
       mutate_rtl.py --list

Copies the RTL of the mutation's level into OUT_DIR/rtl, applies the edits of
mutation NAME and writes OUT_DIR/files.txt with the copied file list, in the
order of the design description. Every edit must match its file exactly
once, so a mutation that no longer fits the RTL stops the script. --list
prints each mutation with the harness module of tests/mutants that its
proof compares and the expected verdict.
"""

import json
import os
import sys

# -----------------------------------------------------------------------------
# Mutations
# -----------------------------------------------------------------------------
# Each one restates a sign-off mutant in RTL. A lost reset becomes a plain
# flip-flop with the same next-state logic, which is what the mutant does
# while the rest of the level is held in reset.
# A stuck register bit takes the stuck value at its reset as well. A net
# stuck in one instance of a shared module becomes a parameter of the module
# that only that instance sets.
STUCK_READ_ENABLE = [
    ("rtl/common/sram_1p_512x64.sv",
     "module sram_1p_512x64 (\n",
     "module sram_1p_512x64 #(\n  parameter bit READ_STUCK = 1'b0\n) (\n"),
    ("rtl/common/sram_1p_512x64.sv",
     "  assign read_enable = en & ~we;\n",
     "  assign read_enable = READ_STUCK | (en & ~we);\n"),
    ("rtl/top/picabo_acq.sv",
     "  sram_1p_512x64 u_bank2 (\n",
     "  sram_1p_512x64 #(.READ_STUCK(1'b1)) u_bank2 (\n"),
]

MUTATIONS = {
    "upper_word_unreset": {
        "level": "search_lane",
        "change": "product_port upper_word is never reset",
        "proof": ("product_port_synced", "equivalent"),
        "edits": [
            ("rtl/lane/product_port.sv",
             "      upper_word    <= 10'd0;\n    end else begin\n      if (fetch_start) begin",
             "    end else begin\n      if (fetch_start) begin"),
        ],
    },
    "hyp_credit_unreset": {
        "level": "search_lane",
        "change": "lane_ctrl hyp_credit is never reset",
        "proof": ("hyp_credit_capture", "equivalent"),
        "edits": [
            ("rtl/lane/lane_ctrl.sv",
             "      hyp_credit   <= 1'b0;\n      pk_valid     <= 1'b0;\n      pk_tag",
             "      pk_valid     <= 1'b0;\n      pk_tag"),
            ("rtl/lane/lane_ctrl.sv",
             "      hyp_credit   <= 1'b0;\n      pk_valid     <= 1'b0;\n\n",
             "      pk_valid     <= 1'b0;\n\n"),
            ("rtl/lane/lane_ctrl.sv",
             "          hyp_credit <= 1'b1;\n",
             ""),
            ("rtl/lane/lane_ctrl.sv",
             "  // One result slot",
             "  always_ff @(posedge clk) begin\n"
             "    hyp_credit <= (state == ST_RELEASE);\n"
             "  end\n\n"
             "  // One result slot"),
        ],
    },
    "code_credit_unreset": {
        "level": "search_lane",
        "change": "code_loader code_credit is never reset",
        "proof": ("code_credit_capture", "equivalent"),
        "edits": [
            ("rtl/lane/code_loader.sv",
             "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      code_credit <= 1'b0;\n"
             "    end else begin\n      code_credit <= advance && (row[5:0] == 6'd63);\n    end\n  end\n\n",
             ""),
            ("rtl/lane/code_loader.sv",
             "endmodule",
             "  always_ff @(posedge clk) begin\n"
             "    code_credit <= advance && (row[5:0] == 6'd63);\n"
             "  end\n\n"
             "endmodule"),
        ],
    },
    "item_sum_busy": {
        "level": "search_lane",
        "change": "fft_engine busy without the item_sum valid bit",
        "proof": ("fft_engine_busy", "equivalent"),
        "edits": [
            ("rtl/lane/fft_engine.sv",
             "|| item_product.valid || item_sum.valid || item_result.valid;",
             "|| item_product.valid || item_result.valid;"),
        ],
    },

    "read_done_stuck_high": {
        "level": "picabo_acq",
        "change": "read_xbar read_done[3] stuck at 1",
        "proof": ("bank_read_path", "equivalent"),
        "edits": [
            ("rtl/top/read_xbar.sv",
             "      read_done <= '0;\n",
             "      read_done <= 4'b1000;\n"),
            ("rtl/top/read_xbar.sv",
             "      read_done <= bank_read;\n",
             "      read_done <= bank_read | 4'b1000;\n"),
        ],
    },
    # With REN held high a write drives its word onto A_DOUT. bank_data[2]
    # takes that word at the first edge after a reset or while scan_en opens
    # the gate, so fft_rdata[2] differs until bank 2 is read again.
    "bank2_read_enable_stuck": {
        "level": "picabo_acq",
        "change": "u_bank2 read_enable stuck at 1 at A_REN",
        "proof": ("bank_read_path", "different"),
        "edits": STUCK_READ_ENABLE,
    },

    # Harmless changes that the same proofs must pass
    "bank2_read_enable_idle": {
        "level": "picabo_acq",
        "change": "u_bank2 read_enable also high while the bank is idle",
        "proof": ("bank_read_path", "equivalent"),
        "edits": [
            ("rtl/common/sram_1p_512x64.sv",
             "module sram_1p_512x64 (\n",
             "module sram_1p_512x64 #(\n  parameter bit READ_IDLE = 1'b0\n) (\n"),
            ("rtl/common/sram_1p_512x64.sv",
             "  assign read_enable = en & ~we;\n",
             "  assign read_enable = (READ_IDLE & ~en) | (en & ~we);\n"),
            ("rtl/top/picabo_acq.sv",
             "  sram_1p_512x64 u_bank2 (\n",
             "  sram_1p_512x64 #(.READ_IDLE(1'b1)) u_bank2 (\n"),
        ],
    },

    # Faults that the same proofs must find
    "upper_word_not_cleared": {
        "level": "search_lane",
        "change": "product_port upper_word is never reset and not cleared at fetch_start",
        "proof": ("product_port_synced", "different"),
        "edits": [
            ("rtl/lane/product_port.sv",
             "      upper_word    <= 10'd0;\n    end else begin\n      if (fetch_start) begin",
             "    end else begin\n      if (fetch_start) begin"),
            ("rtl/lane/product_port.sv",
             "        upper_word    <= 10'd0;\n      end else if (issue) begin",
             "      end else if (issue) begin"),
        ],
    },
    "hyp_credit_held": {
        "level": "search_lane",
        "change": "lane_ctrl hyp_credit holds its value through a reset",
        "proof": ("hyp_credit_capture", "different"),
        "edits": [
            ("rtl/lane/lane_ctrl.sv",
             "      hyp_credit   <= 1'b0;\n      pk_valid     <= 1'b0;\n      pk_tag",
             "      pk_valid     <= 1'b0;\n      pk_tag"),
        ],
    },
    "item_result_busy": {
        "level": "search_lane",
        "change": "fft_engine busy without the item_result valid bit",
        "proof": ("fft_engine_busy", "different"),
        "edits": [
            ("rtl/lane/fft_engine.sv",
             "|| item_product.valid || item_sum.valid || item_result.valid;",
             "|| item_product.valid || item_sum.valid;"),
        ],
    },
    "read_done_stuck_low": {
        "level": "picabo_acq",
        "change": "read_xbar read_done[3] stuck at 0",
        "proof": ("bank_read_path", "different"),
        "edits": [
            ("rtl/top/read_xbar.sv",
             "      read_done <= bank_read;\n",
             "      read_done <= bank_read & 4'b0111;\n"),
        ],
    },
    "bank2_write_loaded": {
        "level": "picabo_acq",
        "change": "u_bank2 read_enable stuck at 1 and bank_read[2] set by writes",
        "proof": ("bank_read_path", "different"),
        "edits": STUCK_READ_ENABLE + [
            ("rtl/top/picabo_acq.sv",
             "  assign bank_read = bank_en & ~bank_we;\n",
             "  assign bank_read = bank_en & ~(bank_we & 4'b1011);\n"),
        ],
    },
}


def copy_level(name, out_dir):
    mutation = MUTATIONS[name]
    with open(f"designs/{mutation['level']}.json") as handle:
        files = json.load(handle)["files"]

    contents = {}
    for path in files:
        with open(path) as handle:
            contents[path] = handle.read()

    for path, old, new in mutation["edits"]:
        if path not in contents:
            sys.exit(f"mutate_rtl.py: {name}: {path} is not an RTL file of {mutation['level']}")
        count = contents[path].count(old)
        if count != 1:
            sys.exit(f"mutate_rtl.py: {name}: edit matches {count} times in {path}: {old.splitlines()[0]!r}")
        contents[path] = contents[path].replace(old, new)

    copied = []
    for path in files:
        target = os.path.join(out_dir, "rtl", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(contents[path])
        copied.append(target)
    with open(os.path.join(out_dir, "files.txt"), "w") as handle:
        handle.write(" ".join(copied) + "\n")
    print(f"mutate_rtl.py: {name} ({mutation['level']}): {mutation['change']}")


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, mutation in MUTATIONS.items():
            top, verdict = mutation["proof"]
            print(f"{name} {top} {verdict}")
        return
    if len(sys.argv) != 3 or sys.argv[1] not in MUTATIONS:
        sys.exit(__doc__)
    copy_level(sys.argv[1], sys.argv[2])


if __name__ == "__main__":
    main()
