# synthesis of the derivative
# registers that load under an enable take a clock gate in place of the recirculating mux, from
# three bits up (the ingress fifo side flags are three bits an entry), and none behind the gates
# that the rtl places
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_bits 3
