# expect: output m_def_tvalid has no max_capacitance
/pin("m_def_tvalid")/,/timing()/{/max_capacitance/d}
