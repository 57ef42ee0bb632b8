# Bad input for the placed-design gate: the pod's constraints plus a delay on a port
# that the pod does not have.
source constraints/pme_pod_func.sdc
set_input_delay -clock clk 100 [get_ports no_such_port]
