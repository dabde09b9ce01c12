/* SRAM view without internal power, for the bad-input run of sram_power_view.py */
library (no_power) {
  cell (ram) {
    pin (clk) {
      direction : input;
      clock : true;
    }
  }
}
