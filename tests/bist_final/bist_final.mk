# BIST run on the final netlist: target bist-final (to be written)
.PHONY: bist-final
