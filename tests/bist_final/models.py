"""Run-time copies of the kit's cell and SRAM models for the BIST run."""

import os
import re
import sys

MACROS = {
    "filter": ("\\u_filter_ram/u_macro ", "1P", 256, 64),
    "ring0": ("\\u_ring_ram_0/u_macro ", "1P", 512, 64),
    "ring1": ("\\u_ring_ram_1/u_macro ", "1P", 512, 64),
    "ring2": ("\\u_ring_ram_2/u_macro ", "1P", 512, 64),
    "ring3": ("\\u_ring_ram_3/u_macro ", "1P", 512, 64),
    "ring4": ("\\u_ring_ram_4/u_macro ", "1P", 512, 64),
    "ring5": ("\\u_ring_ram_5/u_macro ", "1P", 512, 64),
    "capture0": ("\\u_capture_ram_0/u_macro ", "2P", 512, 32),
    "capture1": ("\\u_capture_ram_1/u_macro ", "2P", 512, 32),
}

CORES = {
    "1P": ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "i_SRAM_1P_behavioral_bm_bist"),
    "2P": ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "i_SRAM_2P_behavioral_bm_bist"),
}

STUCK_FUNCTION = """
// planted stuck-at cell of the BIST fault run
parameter integer P_STUCK_ADDR = -1;
parameter integer P_STUCK_BIT = 0;
parameter P_STUCK_VALUE = 1'b0;

function [P_DATA_WIDTH-1:0] stuck_word(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  begin
    stuck_word = word;
    if (address == P_STUCK_ADDR) begin
      stuck_word[P_STUCK_BIT] = P_STUCK_VALUE;
    end
  end
endfunction
"""


def fail(message):
    print(f"bist_final: {message}")
    sys.exit(1)


def replace(text, old, new, count, what):
    found = text.count(old)
    if found != count:
        fail(f"{what}: expected {count} of '{old.strip()}', found {found}")
    return text.replace(old, new)


def parse_fault(spec):
    parts = spec.split(":")
    if len(parts) != 4 or parts[0] not in MACROS:
        fail(f"fault '{spec}' is not MACRO:ADDRESS:BIT:VALUE with MACRO one of {', '.join(MACROS)}")
    name = parts[0]
    _, kind, words, width = MACROS[name]
    try:
        address = int(parts[1], 0)
        bit = int(parts[2], 0)
        value = int(parts[3], 0)
    except ValueError:
        fail(f"fault '{spec}' has a field that is not a number")
    if not 0 <= address < words or not 0 <= bit < width or value not in (0, 1):
        fail(f"fault '{spec}' lies outside {name} ({words} words of {width} bits, value 0 or 1)")
    return name, kind, address, bit, value


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: models.py CELL_DIR SRAM_DIR OUT_DIR [MACRO:ADDRESS:BIT:VALUE]")
    cell_dir, sram_dir, out = sys.argv[1:4]
    fault = parse_fault(sys.argv[4]) if len(sys.argv) == 5 and sys.argv[4] else None
    os.makedirs(out, exist_ok=True)

    # Give each register's output 10 ps, so that a flop behind a longer zero-delay clock
    # path never takes the new value of a flop in front of it.
    cells = open(os.path.join(cell_dir, "sg13g2_stdcell.v")).read()
    cells, delayed = re.subn(r"^(\s*)buf \(Q, ", r"\1buf #0.01 (Q, ", cells, flags=re.M)
    if delayed == 0:
        fail("register outputs of the cell models not found")
    with open(os.path.join(out, "sg13g2_stdcell.v"), "w") as handle:
        handle.write(cells)
    print(f"bist_final: cell models with 10 ps on Q of {delayed} register cells")

    # Delay the macro outputs by 10 ps too, for the registers at the macro pins.
    for kind, (file_name, _) in CORES.items():
        text = open(os.path.join(sram_dir, file_name)).read()
        if kind == "1P":
            text = replace(text, "assign A_DOUT=  dr_r;", "assign #0.01 A_DOUT = dr_r;", 1, file_name)
            memory = "memory"
            anchor = "reg [P_DATA_WIDTH-1:0]    dr_r;\n"
            writes = [("ADDR_MUX", "BM_MUX", "DIN_MUX")]
        else:
            text = replace(text, "assign A_DOUT=  dr_a_r;", "assign #0.01 A_DOUT = dr_a_r;", 1, file_name)
            text = replace(text, "assign B_DOUT=  dr_b_r;", "assign #0.01 B_DOUT = dr_b_r;", 1, file_name)
            memory = "mem_arr"
            anchor = "reg [P_DATA_WIDTH-1:0] dr_b_r;\n"
            writes = [("A_ADDR_MUX", "A_BM_MUX", "A_DIN_MUX"), ("B_ADDR_MUX", "B_BM_MUX", "B_DIN_MUX")]

        # plant the stuck cell on every write of this core
        if fault and fault[1] == kind:
            text = replace(text, anchor, anchor + STUCK_FUNCTION, 1, file_name)
            for address, mask, data in writes:
                word = f"({memory}[{address}] & ~{mask}) | ({data} & {mask})"
                text = replace(text, f"<= {word};", f"<= stuck_word({address}, {word});", 2, file_name)

        with open(os.path.join(out, file_name), "w") as handle:
            handle.write("`timescale 1ns/10ps\n" + text)
    print("bist_final: SRAM core models with 10 ps on the read data")

    # bond pads have no model in the kit
    with open(os.path.join(out, "stubs.v"), "w") as handle:
        handle.write("module bondpad_70x70 (inout wire pad); endmodule\n")

    # select the faulty macro by its parameters
    with open(os.path.join(out, "bist_fault.svh"), "w") as handle:
        if fault:
            name, kind, address, bit, value = fault
            instance, _, _, _ = MACROS[name]
            path = f"bist_final_tb.dut.{instance}.{CORES[kind][1]}"
            handle.write(f"defparam {path}.P_STUCK_ADDR = {address};\n")
            handle.write(f"defparam {path}.P_STUCK_BIT = {bit};\n")
            handle.write(f"defparam {path}.P_STUCK_VALUE = 1'b{value};\n")
            print(f"bist_final: planted fault in {name}: bit {bit} of address 0x{address:03x} stuck at {value}")
        else:
            handle.write("// no planted fault\n")


if __name__ == "__main__":
    main()
