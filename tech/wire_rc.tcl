# Per-layer wire RC for estimates before extraction (resistance kohm/um, capacitance fF/um)
# Starting values are the asap7 platform's setRC.tcl. They are to be replaced by a fit to
# extraction on both routed levels; the fit's report goes beside this table.

# layer  resistance   capacitance
set pme_layer_rc {
  M1     7.04175E-02  1e-10
  M2     4.62311E-02  1.84542E-01
  M3     3.63251E-02  1.53955E-01
  M4     2.03083E-02  1.89434E-01
  M5     1.93005E-02  1.71593E-01
  M6     1.18619E-02  1.76146E-01
  M7     1.25311E-02  1.47030E-01
}

# via  resistance (kohm per cut)
set pme_via_rc {
  V1     1.72E-02
  V2     1.72E-02
  V3     1.72E-02
  V4     1.18E-02
  V5     1.18E-02
  V6     8.20E-03
  V7     8.20E-03
  V8     6.30E-03
}

# M1 capacitance is a token positive value because the platform's fit gave a negative one
foreach {layer resistance capacitance} $pme_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

foreach {via resistance} $pme_via_rc {
  set_layer_rc -via $via -resistance $resistance
}

# wires of unknown layer before global route
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
