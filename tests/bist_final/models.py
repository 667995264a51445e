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

# port B faults of a two-port macro, named in place of the address
PORT_B_FAULTS = {"B_DOUT": 1, "B_ADDR": 2}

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

PORT_B_FUNCTIONS = """
// planted port B fault of the BIST fault run: 1 a stuck bit of B_DOUT, 2 a stuck bit of the
// port B address after the BIST multiplexer, for every port B access
parameter integer P_PORT_B_FAULT = 0;
parameter integer P_PORT_B_BIT = 0;
parameter P_PORT_B_VALUE = 1'b0;

function [P_DATA_WIDTH-1:0] port_b_dout(input [P_DATA_WIDTH-1:0] word);
  begin
    port_b_dout = word;
    if (P_PORT_B_FAULT == 1) begin
      port_b_dout[P_PORT_B_BIT] = P_PORT_B_VALUE;
    end
  end
endfunction

function [P_ADDR_WIDTH-1:0] port_b_addr(input [P_ADDR_WIDTH-1:0] address);
  begin
    port_b_addr = address;
    if (P_PORT_B_FAULT == 2) begin
      port_b_addr[P_PORT_B_BIT] = P_PORT_B_VALUE;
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
    usage = (f"fault '{spec}' is not MACRO:ADDRESS:BIT:VALUE, MACRO:B_DOUT:BIT:VALUE or MACRO:B_ADDR:BIT:VALUE"
             f" with MACRO one of {', '.join(MACROS)}")
    parts = spec.split(":")
    if len(parts) != 4 or parts[0] not in MACROS:
        fail(usage)
    name = parts[0]
    _, kind, words, width = MACROS[name]
    port_b = PORT_B_FAULTS.get(parts[1], 0)
    if port_b and kind != "2P":
        fail(f"fault '{spec}': {name} has no port B")
    try:
        address = 0 if port_b else int(parts[1], 0)
        bit = int(parts[2], 0)
        value = int(parts[3], 0)
    except ValueError:
        fail(f"{usage}; a field is not a number")
    bits = (words - 1).bit_length() if port_b == 2 else width
    if not 0 <= address < words or not 0 <= bit < bits or value not in (0, 1):
        what = "address bits" if port_b == 2 else f"words of {width} bits"
        count = bits if port_b == 2 else words
        fail(f"fault '{spec}' lies outside {name} ({count} {what}, value 0 or 1)")
    return name, kind, address, bit, value, port_b


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: models.py CELL_DIR SRAM_DIR OUT_DIR [MACRO:ADDRESS:BIT:VALUE|MACRO:B_DOUT:BIT:VALUE|MACRO:B_ADDR:BIT:VALUE]")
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
        if fault and fault[1] == kind and not fault[5]:
            text = replace(text, anchor, anchor + STUCK_FUNCTION, 1, file_name)
            for address, mask, data in writes:
                word = f"({memory}[{address}] & ~{mask}) | ({data} & {mask})"
                text = replace(text, f"<= {word};", f"<= stuck_word({address}, {word});", 2, file_name)

        # or the port B fault, on the read address and on the output
        if fault and fault[1] == kind and fault[5]:
            text = replace(text, anchor, anchor + PORT_B_FUNCTIONS, 1, file_name)
            text = replace(text, "dr_b_r<=mem_arr[B_ADDR_MUX];", "dr_b_r<=mem_arr[port_b_addr(B_ADDR_MUX)];", 1,
                           file_name)
            text = replace(text, "assign #0.01 B_DOUT = dr_b_r;", "assign #0.01 B_DOUT = port_b_dout(dr_b_r);", 1,
                           file_name)

        with open(os.path.join(out, file_name), "w") as handle:
            handle.write("`timescale 1ns/10ps\n" + text)
    print("bist_final: SRAM core models with 10 ps on the read data")

    # bond pads have no model in the kit
    with open(os.path.join(out, "stubs.v"), "w") as handle:
        handle.write("module bondpad_70x70 (inout wire pad); endmodule\n")

    # select the faulty macro by its parameters
    with open(os.path.join(out, "bist_fault.svh"), "w") as handle:
        if fault and fault[5]:
            name, kind, _, bit, value, port_b = fault
            instance, _, _, _ = MACROS[name]
            path = f"bist_final_tb.dut.{instance}.{CORES[kind][1]}"
            handle.write(f"defparam {path}.P_PORT_B_FAULT = {port_b};\n")
            handle.write(f"defparam {path}.P_PORT_B_BIT = {bit};\n")
            handle.write(f"defparam {path}.P_PORT_B_VALUE = 1'b{value};\n")
            what = "output B_DOUT" if port_b == 1 else "address"
            print(f"bist_final: planted fault in {name}: port B {what} bit {bit} stuck at {value}")
        elif fault:
            name, kind, address, bit, value, _ = fault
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
