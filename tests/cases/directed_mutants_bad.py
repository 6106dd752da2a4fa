#!/usr/bin/env python3
"""Copies rtl/ to the folder given and plants faults that the bench must catch:
the four top-level mutants that survived run S7 and one that survived on a
later quota controller (caught by the directed runs useful, parity_ways,
quota_large, quota_kept and quota_useful), a region repair that does not wait
for new regions, occupancy counts that wrap instead of clamping, and a region
error count that wraps. Each fault has its own plusarg, so one build of each
bench serves them all."""
import pathlib
import shutil
import sys

source = pathlib.Path("rtl")
target = pathlib.Path(sys.argv[1])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)


def switch(name, plusarg, within=None):
    # An instance of a bank or quota thread finds itself from its path.
    text = f"  bit {name};\n"
    if within:
        text += f"""  string {name}_path;
  initial begin
    {name}_path = $sformatf("%m");
    {name} = 1'b0;
    for (int i = 0; i + {len(within)} <= {name}_path.len(); i++) begin
      if ({name}_path.substr(i, i + {len(within) - 1}) == "{within}") {name} = $test$plusargs("{plusarg}");
    end
  end
"""
    else:
        text += f"  initial {name} = $test$plusargs(\"{plusarg}\");\n"
    return text


PLANTS = [
    # useful: access.correct stuck at 1 in the keep term of way 7, bank 3
    ("btb_bank_match.sv", "  entry_t [WAYS-1:0]     ways;\n",
     "  entry_t [WAYS-1:0]     ways;\n" + switch("planted", "plant_keep", within="u_bank3")),
    ("btb_bank_match.sv", "assign keep[w] = access.correct | ways[w].useful;",
     "assign keep[w] = (access.correct | (planted && w == 7)) | ways[w].useful;"),
    # parity_ways: a second error overwrites the pending repair in bank 3
    ("btb_bank_request.sv", "  logic                  repair_pending;\n",
     "  logic                  repair_pending;\n" + switch("planted", "plant_repair", within="u_bank3")),
    ("btb_bank_request.sv", "assign repair_store = error_valid & (~repair_pending | repair_issue);",
     "assign repair_store = error_valid & ((~repair_pending | planted) | repair_issue);"),
    # quota_large: bit 13 of thread 3's P lost in its compares with the other threads' P
    ("btb_quota.sv", "  logic [23:0] window_count;\n",
     "  logic [23:0] window_count;\n" + switch("planted_donor", "plant_donor") + switch("planted_record", "plant_record")),
    ("btb_quota.sv", "fewer_misses[t][other] = predicted_misses[t] < predicted_misses[other];",
     "fewer_misses[t][other] = (((t == 3) && planted_donor) ? (predicted_misses[t] & 16'hDFFF) : predicted_misses[t])"
     " < predicted_misses[other];"),
    # quota_kept: the step record's recipient loads at every edge
    ("btb_quota.sv", """    if (commit && move_step) begin
      record_donor <= move_from;
      record_recipient <= move_to;""", """    if ((commit && move_step) || planted_record) begin
      record_recipient <= move_to;
    end
    if (commit && move_step) begin
      record_donor <= move_from;"""),
    # region_repair: the repair takes a slot that a new region holds
    ("btb_region_filter.sv", "  logic [33:0] slot_word;\n",
     "  logic [33:0] slot_word;\n" + switch("planted", "plant_region_wait")),
    ("btb_region_filter.sv", "assign repair_go   = repair_pending & ~new_pending;",
     "assign repair_go   = repair_pending & (~new_pending | planted);"),
    # parity and fill of the design's bench: occupancy wraps at 14 bits
    ("btb_quota_thread.sv", "  logic [14:0] occupancy_sum;\n",
     "  logic [14:0] occupancy_sum;\n" + switch("planted", "plant_occupancy")
     + switch("planted_useful", "plant_useful", within="g_thread[3]")),
    # quota_useful: thread 3's useful difference loads at every edge but the right one
    ("btb_quota_thread.sv", """      useful_difference <= {1'b0, predicted_useful} - {1'b0, window_useful};
    end
""", """    end
    if (difference ^ planted_useful) begin
      useful_difference <= {1'b0, predicted_useful} - {1'b0, window_useful};
    end
"""),
    ("btb_quota_thread.sv", "end else if (occupancy_sum[14]) begin",
     "end else if (occupancy_sum[14] && !planted) begin"),
    ("btb_quota_thread.sv", "end else if (occupancy_sum[13:0] > OCCUPANCY_MAX) begin",
     "end else if ((occupancy_sum[13:0] > OCCUPANCY_MAX) && !planted) begin"),
    # quota_large: the error counters wrap at 16 bits
    ("btb_prediction.sv", "  logic [1:0]       steer_hit;\n",
     "  logic [1:0]       steer_hit;\n" + switch("planted", "plant_saturate")),
    ("btb_prediction.sv", "return sum[16] ? 16'hFFFF : sum[15:0];",
     "return (sum[16] && !planted) ? 16'hFFFF : sum[15:0];"),
]

for name, old, new in PLANTS:
    path = target / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to plant in was not found once: {old.strip()[:60]}")
    path.write_text(text.replace(old, new))
print(f"planted {len(PLANTS)} edits in {target}")
