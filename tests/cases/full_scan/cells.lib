/* a few cells in the kit's Liberty form, for the full-scan check's cases */
library (full_scan_cases) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DHLx1_ASAP7_75t_R) {
    latch (IQ,IQN) {
      enable : "CLK";
      data_in : "D";
    }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L, \
               L L H : - : H, \
               H - - : - : N";
    }
    pin (GCLK) { direction : output; state_function : "CLK * IQ"; }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(SE * !SI) + (!SE * !D)";
    }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
