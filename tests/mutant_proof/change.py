"""Writes a renamed copy of a module with a survivor's change, or with a change that the ports show."""
import sys

# Each change replaces one piece of text, which must occur exactly once
CHANGES = {
    # Top survivor 4: buffer_written is never reset
    "load": [(
        "      buffer_written[0] <= '0;\n"
        "      buffer_written[1] <= '0;\n"
        "      route_index <= 1'b0;\n",
        "      route_index <= 1'b0;\n",
    )],
    # Lane survivor 8: top_q is never reset
    "field": [(
        "  always_ff @(posedge clk or negedge rst_n) begin\n"
        "    if (!rst_n) begin\n"
        "      top_q <= 3'b001;\n"
        "    end else if (!valid_q) begin\n"
        "      top_q <= 3'b001;\n",
        "  always_ff @(posedge clk) begin\n"
        "    if (!valid_q) begin\n"
        "      top_q <= 3'b001;\n",
    )],
    # Lane survivor 3: the read buffer select is not cleared by mem_hold
    "lane": [(
        "  assign read_buffer = buffer_q & {3{read_now & !mem_hold}};\n",
        "  assign read_buffer = buffer_q & {3{read_now}};\n",
    )],
}

INJECTED = {
    # A loaded beat keeps the written mask of the beat before it
    "load": [(
        "          buffer_written[b] <= '0;\n",
        "          buffer_written[b] <= buffer_written[b];\n",
    )],
    # Between blocks the top row restarts from line 1
    "field": [(
        "    end else if (!valid_q) begin\n"
        "      top_q <= 3'b001;\n",
        "    end else if (!valid_q) begin\n"
        "      top_q <= 3'b010;\n",
    )],
    # Words read while priming never reach the line registers
    "lane": [(
        "  assign read_buffer = buffer_q & {3{read_now & !mem_hold}};\n",
        "  assign read_buffer = buffer_q & {3{stream_read & !mem_hold}};\n",
    )],
}

name, source, target = sys.argv[1:4]
inject = len(sys.argv) > 4 and sys.argv[4] == "--inject"
text = open(source).read()
for old, new in (INJECTED if inject else CHANGES)[name]:
    if text.count(old) != 1:
        sys.exit(f"change.py: the text to change is not found once in {source}")
    text = text.replace(old, new)
module = source.split("/")[-1][:-3]
if text.count(f"module {module}\n") != 1:
    sys.exit(f"change.py: module {module} not found in {source}")
text = text.replace(f"module {module}\n", f"module {module}_changed\n")
open(target, "w").write(text)
