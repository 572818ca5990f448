/* prog_picture[4] and core_clk of the A0 view at SS, with the setup of prog_picture[4] 60 ps below its own */
library (ivr_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_2524) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,1.55,5,10,20,40,80,99.178");
    index_2("0,1.348,2.696,5,10,20,40,80");
  }
  cell("ivr") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.7475;
      rise_capacitance : 2.747450;
      rise_capacitance_range (2.154081, 2.747450);
      fall_capacitance : 2.745850;
      fall_capacitance_range (2.129261, 2.745850);
      max_transition : 99.17791;
    }
    pin("prog_picture[4]") {
      direction : input;
      capacitance : 12.1284;
      rise_capacitance : 12.128394;
      rise_capacitance_range (11.988721, 12.128394);
      fall_capacitance : 12.127645;
      fall_capacitance_range (11.982110, 12.127645);
      max_transition : 86.26943;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2524) {
 values("-126.82,-126.31,-125.79,-124.92,-122.91,-118.82,-111.20,-97.97",\
 "-127.15,-126.64,-126.13,-125.25,-123.25,-119.15,-111.54,-98.31",\
 "-127.90,-127.39,-126.88,-126.00,-123.99,-119.90,-112.29,-99.06",\
 "-129.00,-128.49,-127.98,-127.10,-125.09,-121.00,-113.39,-100.15",\
 "-131.30,-130.79,-130.28,-129.40,-127.39,-123.30,-115.69,-102.45",\
 "-134.77,-134.26,-133.75,-132.87,-130.86,-126.77,-119.16,-105.92",\
 "-139.32,-138.80,-138.29,-137.42,-135.41,-131.32,-123.70,-110.47",\
 "-140.66,-140.14,-139.63,-138.76,-136.75,-132.66,-125.04,-111.81");
        }
        fall_constraint(template_2524) {
 values("-115.97,-115.48,-114.99,-114.14,-112.21,-108.26,-100.54,-86.64",\
 "-116.31,-115.82,-115.32,-114.48,-112.54,-108.59,-100.87,-86.97",\
 "-117.06,-116.57,-116.07,-115.23,-113.29,-109.34,-101.62,-87.72",\
 "-118.15,-117.66,-117.17,-116.33,-114.39,-110.44,-102.72,-88.82",\
 "-120.46,-119.96,-119.47,-118.63,-116.69,-112.74,-105.02,-91.12",\
 "-123.93,-123.43,-122.94,-122.10,-120.16,-116.21,-108.49,-94.59",\
 "-128.47,-127.98,-127.49,-126.64,-124.70,-120.75,-113.03,-99.14",\
 "-129.81,-129.32,-128.83,-127.98,-126.05,-122.09,-114.37,-100.48");
        }
      }
    }
  }
}
