# Registers whose next state the receive-idle change alters, as instance name patterns of the
# synthesized netlist. idle_seen_q is new, and state_q gains it in its hunt branch.
set eco_registers {
  u_port_rx?.state_q*
  u_port_rx?.idle_seen_q*
}
