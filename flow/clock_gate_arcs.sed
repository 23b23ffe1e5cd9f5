# The clock gate's clock-to-output arc holds only while ENA or SE is high. OpenSTA then passes no edge through a
# gate whose SE is held at 1 by case analysis, which leaves every gated register untimed in shift mode, so the
# condition is dropped from the timing arc. Its power tables keep theirs.
/timing_type : combinational_fall;/{
n
/when : "(ENA) + (!ENA \* SE)";/d
}
