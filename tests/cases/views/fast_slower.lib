/* Small stand-in for a block model at the fast corner */
library (dlt_fast_slower) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40, 160");
    index_2 ("0.2, 10, 40");
  }
  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (dlt) {
    area : 108.0;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 2.65;
    }
    pin (clk_cmp) {
      direction : input;
      clock : true;
      capacitance : 4.65;
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
      pin (data_in[1:0]) {
        capacitance : 1.2;
        timing () {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint (check) {
            values ("20, 25", \
                    "18, 23");
          }
          fall_constraint (check) {
            values ("22, 27", \
                    "20, 25");
          }
        }
      }
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (delay) {
          values ("255, 270, 320", \
                  "262, 277, 327", \
                  "275, 290, 340");
        }
        cell_fall (delay) {
          values ("258, 263, 285", \
                  "464, 469, 491", \
                  "276, 281, 303");
        }
      }
    }
  }
}
