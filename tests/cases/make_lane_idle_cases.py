#!/usr/bin/env python3
# =============================================================================
# make_lane_idle_cases.py
# Altered copies of the lane for the lane idle testbench
# =============================================================================
"""Write the inputs of the lane idle check.

Each case is a copy of the lane's top file in which some of the boundary
input registers are moved onto a clock gate, or the units below them are
gated, and a source list that names the copy in place of the lane's own file.
A bad case also gets the line that its log must hold, so that it fails for
its own reason and not because it could not be built.

usage: make_lane_idle_cases.py FILE_LIST OUT_DIR
"""

import re
import sys
from pathlib import Path

LANE_FILE = "rtl/lane/search_lane.sv"
BOUNDARY = ["hyp_valid_q", "hyp_doppler_q", "hyp_tag_q", "code_valid_q", "code_chips_q",
            "rd_data_valid_q", "rd_data_q", "pk_credit_q"]
UNITS = ["u_code_loader", "u_fft_engine", "u_product_port", "u_power_unit", "u_peak_tracker"]

# -----------------------------------------------------------------------------
# Added logic
# -----------------------------------------------------------------------------
# The lane's control state as its ports show it: busy from the edge after an
# accepted hyp_valid until the cycle of hyp_credit.
BUSY = """
  // Control state seen at the ports
  logic lane_busy_q;
  logic lane_busy;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      lane_busy_q <= 1'b0;
    end else if (hyp_valid_q) begin
      lane_busy_q <= 1'b1;
    end else if (hyp_credit) begin
      lane_busy_q <= 1'b0;
    end
  end

  assign lane_busy = lane_busy_q && !hyp_credit;
"""

# Open while busy and for three cycles after
LATE_CLOSE = """
  // Gate held open three cycles past busy
  logic [1:0] close_count;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      close_count <= 2'd0;
    end else if (lane_busy) begin
      close_count <= 2'd3;
    end else if (close_count != 2'd0) begin
      close_count <= close_count - 2'd1;
    end
  end
"""


def gate(name, enable):
    return f"""
  logic {name};

  clock_gate u_{name} (
    .clk       (clk),
    .enable    ({enable}),
    .test_en   (scan_en),
    .gated_clk ({name})
  );
"""


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
def fail(message):
    sys.exit(f"make_lane_idle_cases: {message}")


def boundary_block(lines):
    """Return the first and last line of the block that loads hyp_valid_q."""
    for start, line in enumerate(lines):
        if not re.match(r"\s*always_ff @\(posedge clk\b", line):
            continue
        indent = line[: len(line) - len(line.lstrip())]
        end = next((i for i in range(start + 1, len(lines)) if lines[i] == indent + "end"), None)
        if end is None:
            fail(f"no end of the block at line {start + 1} of {LANE_FILE}")
        if any(re.match(r"\s*hyp_valid_q\s*<=", text) for text in lines[start:end]):
            return start, end
    fail(f"no register block loads hyp_valid_q in {LANE_FILE}")


def move_registers(text, names, clock, enable, extra=""):
    """Move the named boundary registers onto a gated clock."""
    lines = text.split("\n")
    start, end = boundary_block(lines)
    reset_lines, load_lines, kept = [], [], []
    in_reset = True
    for line in lines[start:end + 1]:
        if re.match(r"\s*end else begin", line):
            in_reset = False
        match = re.match(r"\s*(\w+)\s*<=", line)
        if match and match.group(1) in names:
            (reset_lines if in_reset else load_lines).append(line)
        else:
            kept.append(line)
    for name in names:
        if sum(re.match(rf"\s*{name}\s*<=", line) is not None for line in reset_lines + load_lines) != 2:
            fail(f"{name} is not reset and loaded once in the boundary block")
    block = (extra + gate(clock, enable) + "\n"
             f"  always_ff @(posedge {clock} or negedge rst_n_sync) begin\n"
             "    if (!rst_n_sync) begin\n" + "\n".join(reset_lines) + "\n"
             "    end else begin\n" + "\n".join(load_lines) + "\n"
             "    end\n"
             "  end")
    return "\n".join(lines[:start] + kept + block.split("\n") + lines[end + 1:])


def gate_units(text, clock, enable):
    """Clock the units below the boundary from a gate, leaving lane_ctrl free."""
    for unit in UNITS:
        pattern = rf"(\b{unit} \((?:(?!\);).)*?\.clk\s*\()clk(\))"
        text, count = re.subn(pattern, rf"\g<1>{clock}\g<2>", text, count=1, flags=re.S)
        if count != 1:
            fail(f"no clock pin of {unit} in {LANE_FILE}")
    anchor = "  lane_ctrl u_lane_ctrl ("
    if anchor not in text:
        fail(f"no lane_ctrl instance in {LANE_FILE}")
    return text.replace(anchor, BUSY + gate(clock, enable) + "\n" + anchor, 1)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# name: (edit, line that the log of a bad case must hold)
CASES = {
    "bad_boundary_gated": (
        lambda text: move_registers(text, BOUNDARY, "boundary_clk", "lane_busy", BUSY),
        r"^FAIL lead-in: no result .*hyp_valid was not taken"),
    "bad_credit_late": (
        lambda text: move_registers(text, ["pk_credit_q"], "credit_clk", "lane_busy || close_count != 2'd0",
                                    BUSY + LATE_CLOSE),
        r"^FAIL credit offset 3: .*pk_credit was not taken"),
    "bad_code_gated": (
        lambda text: move_registers(text, ["code_valid_q", "code_chips_q"], "code_clk", "lane_busy", BUSY),
        r"^FAIL credit offset 0: .*code beat was not taken"),
    "good_units_gated": (
        lambda text: gate_units(text, "unit_clk", "lane_busy_q || hyp_valid_q"),
        None),
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    file_list = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])
    sources = file_list.read_text().split("\n")
    if sum(line.strip() == LANE_FILE for line in sources) != 1:
        fail(f"{file_list} does not list {LANE_FILE} once")
    lane = Path(LANE_FILE).read_text()

    for name, (edit, expected) in CASES.items():
        case_dir = out_dir / name
        case_dir.mkdir(parents=True, exist_ok=True)
        copy = case_dir / "search_lane.sv"
        copy.write_text(edit(lane))
        listed = [str(copy) if line.strip() == LANE_FILE else line for line in sources]
        (case_dir / "files.f").write_text("\n".join(listed))
        if expected:
            (case_dir / "expected").write_text(expected + "\n")
        print(f"make_lane_idle_cases: {name}")


if __name__ == "__main__":
    main()
