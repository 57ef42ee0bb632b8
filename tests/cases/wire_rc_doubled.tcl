# Wire RC table with every capacitance doubled; the correlation check must reject it

set pme_layer_rc {
  M1     7.04175E-02  1e-10
  M2     4.62311E-02  3.69084E-01
  M3     3.63251E-02  3.07910E-01
  M4     2.03083E-02  3.78868E-01
  M5     1.93005E-02  3.43186E-01
  M6     1.18619E-02  3.52292E-01
  M7     1.25311E-02  2.94060E-01
}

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

foreach {layer resistance capacitance} $pme_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

foreach {via resistance} $pme_via_rc {
  set_layer_rc -via $via -resistance $resistance
}

set_wire_rc -signal -resistance 3.23151E-02 -capacitance 3.46646E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 2.89098E-01
