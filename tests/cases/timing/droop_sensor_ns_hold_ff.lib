/* ============================================================================
   droop_sensor_ns_hold_ff.lib
   Sensor view with threshold hold in ns, a deliberate test input
   ============================================================================ */

/* Deliberate test input for sensor_timing.py. The hold of threshold is
   written as 0.1 in a ps library, so the view check must fail on it. */

library (droop_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDD, 0.77);
  voltage_map (VDD_SNS, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (droop_sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 46");
  }
  lu_table_template (droop_sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (droop_sensor_threshold) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (droop_sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 900;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;

    /* The sensor draws its 1.5 mW from the quiet supply. Logic VDD is only
       sensed, and the static power is the same figure at every corner. */
    cell_leakage_power : 1500000000;
    leakage_power () {
      related_pg_pin : VDD_SNS;
      value : 1500000000;
    }

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }
    pin (mode) {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }
    bus (threshold) {
      bus_type : droop_sensor_threshold;
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("400, 400", "400, 400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint) {
          values ("0.1, 0.1", "0.1, 0.1");
        }
        fall_constraint (droop_sensor_constraint) {
          values ("0.1, 0.1", "0.1, 0.1");
        }
      }
    }
    bus (code) {
      bus_type : droop_sensor_code;
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        cell_fall (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        rise_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
        fall_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
      }
    }
    pin (code_valid) {
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        cell_fall (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        rise_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
        fall_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        cell_fall (droop_sensor_delay) {
          values ("900, 900", "900, 900");
        }
        rise_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
        fall_transition (droop_sensor_delay) {
          values ("12, 60", "14, 62");
        }
      }
    }
  }
}
