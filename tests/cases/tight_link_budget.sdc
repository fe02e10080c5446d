source constraints/ctp_quad.sdc

# The links are given 0.5 ns, less than the top's input buffers take.
set_input_delay {*}$outside -max 0.5 $links
