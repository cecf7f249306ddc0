/* Timing model whose clock pin lost its capacitance */
library (lss_scheduler_slow) {
  cell (lss_scheduler) {
    pin (core_clk) {
      direction : input ;
      clock : true ;
    }
    pin (cfg_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.4 ;
    }
  }
}
