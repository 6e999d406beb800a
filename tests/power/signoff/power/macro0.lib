/* A fake macro for tests/power: 1 pJ on each clock edge. */
library(fakeram_test) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeram_test) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) { index_1 ("0.01, 0.2"); values ("1.0, 1.0") }
                fall_power(energy) { index_1 ("0.01, 0.2"); values ("1.0, 1.0") }
            }
        }
        pin(ce_in) { direction : input; }
        bus(rd_out) { direction : output; }
    }
}
