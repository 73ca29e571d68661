#!/usr/bin/env python3
# =============================================================================
# cut_top.py
# Top level with lanes and banks cut out to ports
# =============================================================================
"""Writes a copy of picabo_acq.sv for the equivalence check of the top.

The four lanes and the four banks are removed. Every lane port becomes a port
of the top, and each bank becomes a register that takes a free word at each
read and holds it otherwise, as the macro's output does. A lane may request
and report only between its hypothesis and the return of its hypothesis
credit (Picabo-ACQ Interfaces, section 3.2), while the sequencer counts it
busy, so the requests and results are held to that window. Bank address,
write data and mask are shown only where the bank uses them.
"""

import argparse
import re
import sys

LANE_OUTPUTS = {
    "hyp_credit": "[3:0]", "code_credit": "[3:0]", "rd_valid": "[3:0]", "rd_addr": "[3:0][10:0]",
    "pk_valid": "[3:0]", "pk_tag": "[3:0][7:0]", "pk_phase": "[3:0][10:0]", "pk_peak": "[3:0][16:0]",
    "pk_second": "[3:0][16:0]",
}
LANE_INPUTS = {
    "hyp_valid": "[3:0]", "hyp_doppler": "[3:0][10:0]", "hyp_tag": "[3:0][7:0]", "code_valid": "[3:0]",
    "code_chips": "[3:0][31:0]", "rd_data_valid": "[3:0]", "rd_data": "[3:0][63:0]", "pk_credit": "[3:0]",
}


MODEL = """
  // ---------------------------------------------------------------------------
  // Cut-out lanes and banks
  // ---------------------------------------------------------------------------

  // The sequencer counts a lane busy from its hypothesis until its credit
  // is back, and a lane requests and reports only in between
  assign rd_valid = lane_rd_valid & u_sequencer.lane_busy;
  assign pk_valid = lane_pk_valid & u_sequencer.lane_busy;

  logic [3:0][63:0] bank_out;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_en[bank] && !bank_we[bank]) begin
        bank_out[bank] <= bank_word[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_seen
    assign seen_addr[bank]  = bank_en[bank] ? bank_addr[bank] : '0;
    assign seen_wdata[bank] = bank_we[bank] ? bank_wdata[bank] & bank_wmask[bank] : '0;
    assign seen_wmask[bank] = bank_we[bank] ? bank_wmask[bank] : '0;
  end

  assign bank_rdata = bank_out;
  assign seen_en    = bank_en;
  assign seen_we    = bank_we;
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", default="picabo_acq")
    args = parser.parse_args()

    text = open(args.source).read()

    # Instances of the lane and the bank wrapper
    text, lanes = re.subn(r"\n  search_lane u_lane\d \(.*?\n  \);\n", "\n", text, flags=re.S)
    text, banks = re.subn(r"\n  sram_1p_512x64 u_bank\d \(.*?\n  \);\n", "\n", text, flags=re.S)
    if lanes != 4 or banks != 4:
        sys.exit(f"cut_top: found {lanes} lanes and {banks} banks, not 4 and 4")

    # Declarations that become ports or the model's own
    for name in list(LANE_OUTPUTS) + list(LANE_INPUTS):
        text, count = re.subn(r"\n  logic\s+\[[^\n]*\]\s+" + name + r";", "", text)
        if count != 1:
            sys.exit(f"cut_top: declaration of {name} found {count} times")
    text, count = re.subn(r"\n  // Chains 0 to 3 belong to the top.*?\n  assign scan_out\[3:0\] = 4'b0000;\n", "\n",
                          text, flags=re.S)
    if count != 1:
        sys.exit("cut_top: scan_out tie not found")

    ports = []
    for name, width in LANE_OUTPUTS.items():
        if name in ("rd_valid", "pk_valid"):
            ports.append(f"  input  logic {width:<13s}lane_{name}")
        else:
            ports.append(f"  input  logic {width:<13s}{name}")
    for name, width in LANE_INPUTS.items():
        ports.append(f"  output logic {width:<13s}{name}")
    ports.append("  input  logic [3:0][63:0] bank_word")
    ports.append("  output logic [3:0]       seen_en")
    ports.append("  output logic [3:0]       seen_we")
    ports.append("  output logic [3:0][8:0]  seen_addr")
    ports.append("  output logic [3:0][63:0] seen_wdata")
    ports.append("  output logic [3:0][63:0] seen_wmask")

    header = re.search(r"module " + args.top + r" \((.*?)\n\);\n", text, flags=re.S)
    if not header:
        sys.exit("cut_top: module header not found")
    body = header.group(1)
    body, count = re.subn(r"\n  output logic \[19:0\] scan_out,", "", body)
    if count != 1:
        sys.exit("cut_top: scan_out port not found")

    # Functional mode: the reset goes through the synchronizer and the
    # clock gates follow their enables
    for name in ("test_mode", "scan_en"):
        body, count = re.subn(r"\n  input  logic        " + name + ",", "", body)
        if count != 1:
            sys.exit(f"cut_top: {name} port not found")
    body = body + ",\n\n" + ",\n".join(ports)
    text = text[:header.start(1)] + body + text[header.end(1):]

    text, count = re.subn(r"\n  logic rst_n_sync;\n",
                          "\n  logic rst_n_sync;\n  logic [3:0] rd_valid;\n  logic [3:0] pk_valid;\n"
                          "  logic       test_mode;\n  logic       scan_en;\n\n"
                          "  assign test_mode = 1'b0;\n  assign scan_en   = 1'b0;\n",
                          text)
    if count != 1:
        sys.exit("cut_top: rst_n_sync declaration not found")
    text = re.sub(r"\nendmodule\s*$", "\n" + MODEL + "\nendmodule\n", text)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
