library (azimuthal_integrator_case) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039145,0.0966,0.174,0.3294,0.6408,1.263,2.5053");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039145,0.0966,0.174,0.3294,0.6408,1.263,2.5053");
  }
  lu_table_template(template_31) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.5053");
    index_2("0.0016672,0.0234,0.18,0.3");
  }
  lu_table_template(template_32) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0016672,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_33) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0016672,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_35) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039145,0.0966,0.174,0.3294,0.6408,1.263,2.5053");
    index_2("0,0.0186,0.039175,0.0966,0.174,0.3294,0.6408,1.263,2.507225");
  }

  cell ("azimuthal_integrator") {
    area : 4061294.602
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0242;
      rise_capacitance : 0.024171;
      rise_capacitance_range (0.024171, 0.024171);
      fall_capacitance : 0.023287;
      fall_capacitance_range (0.023287, 0.023287);
      max_transition : 2.50530;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.48912,0.4906,0.49224,0.49674,0.50084,0.507,0.51603,0.53264,0.55679");
        }
        fall_constraint(template_1) {
 values("0.497,0.49731,0.49765,0.49859,0.50043,0.50356,0.50787,0.50881,0.50801");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("8.12881");
        }
        fall_constraint(scalar) {
          values("8.12881");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.96547,0.97471,0.98488,1.01292,1.04309,1.09011,1.15767,1.24967,1.37298");
        }
        cell_fall(template_2) {
 values("0.98742,0.99608,1.0056,1.03187,1.06093,1.10648,1.17173,1.25591,1.36641");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("1.58633,1.59557,1.60573,1.63374,1.66387,1.71082,1.77824,1.86992,1.99271");
        }
        cell_fall(template_2) {
 values("1.57914,1.58779,1.59729,1.62351,1.6525,1.6979,1.76292,1.84676,1.95706");
        }
      }
    }
    pin("s_pix_tvalid") {
      direction : input;
      capacitance : 0.0035;
      rise_capacitance : 0.003470;
      rise_capacitance_range (0.003470, 0.003470);
      fall_capacitance : 0.003401;
      fall_capacitance_range (0.003401, 0.003401);
      max_transition : 2.50723;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_35) {
 values("0.71834,0.70888,0.69842,0.66924,0.64024,0.59415,0.53077,0.44219,0.31615",\
 "0.72803,0.71857,0.70811,0.67893,0.64993,0.60384,0.54047,0.45188,0.32584",\
 "0.73869,0.72923,0.71877,0.68959,0.66058,0.6145,0.55112,0.46254,0.3365",\
 "0.76807,0.75861,0.74815,0.71897,0.68996,0.64388,0.5805,0.49192,0.36588",\
 "0.79966,0.7902,0.77974,0.75056,0.72155,0.67547,0.61209,0.52351,0.39747",\
 "0.84887,0.83941,0.82895,0.79977,0.77076,0.72468,0.6613,0.57272,0.44667",\
 "0.91952,0.91007,0.8996,0.87043,0.84142,0.79534,0.73196,0.64337,0.51733",\
 "1.01572,1.00626,0.9958,0.96662,0.93761,0.89153,0.82815,0.73957,0.61352",\
 "1.14453,1.13507,1.12461,1.09543,1.06642,1.02034,0.95696,0.86838,0.74234");
        }
        fall_constraint(template_35) {
 values("0.66676,0.65774,0.64776,0.61993,0.59025,0.54632,0.48569,0.40865,0.3089",\
 "0.67645,0.66743,0.65745,0.62962,0.59994,0.55601,0.49538,0.41834,0.31859",\
 "0.68711,0.67809,0.66811,0.64028,0.6106,0.56667,0.50603,0.42899,0.32925",\
 "0.71649,0.70747,0.69749,0.66966,0.63998,0.59605,0.53541,0.45837,0.35863",\
 "0.74808,0.73906,0.72908,0.70125,0.67157,0.62764,0.567,0.48997,0.39022",\
 "0.79729,0.78827,0.77829,0.75046,0.72078,0.67685,0.61621,0.53917,0.43943",\
 "0.86794,0.85892,0.84895,0.82112,0.79144,0.74751,0.68687,0.60983,0.51008",\
 "0.96414,0.95512,0.94514,0.91731,0.88763,0.8437,0.78306,0.70602,0.60628",\
 "1.09295,1.08393,1.07395,1.04612,1.01644,0.97251,0.91187,0.83483,0.73509");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_35) {
 values("-0.19226,-0.18181,-0.17025,-0.138,-0.10594,-0.055,0.01505,0.11295,0.25226",\
 "-0.20103,-0.19058,-0.17901,-0.14676,-0.1147,-0.06377,0.00628,0.10419,0.2435",\
 "-0.21067,-0.20022,-0.18865,-0.15641,-0.12434,-0.07341,-0.00336,0.09455,0.23386",\
 "-0.23725,-0.2268,-0.21524,-0.18299,-0.15093,-0.09999,-0.02994,0.06796,0.20727",\
 "-0.26583,-0.25538,-0.24382,-0.21157,-0.17951,-0.12858,-0.05853,0.03938,0.17869",\
 "-0.31036,-0.2999,-0.28834,-0.25609,-0.22403,-0.1731,-0.10305,-0.00514,0.13417",\
 "-0.37428,-0.36383,-0.35227,-0.32002,-0.28796,-0.23703,-0.16698,-0.06907,0.07024",\
 "-0.46132,-0.45086,-0.4393,-0.40705,-0.37499,-0.32406,-0.25401,-0.1561,-0.01679",\
 "-0.57786,-0.56741,-0.55584,-0.52359,-0.49153,-0.4406,-0.37055,-0.27264,-0.13333");
        }
        fall_constraint(template_35) {
 values("0.17586,0.18583,0.19686,0.22762,0.26042,0.30898,0.37599,0.46114,0.57139",\
 "0.16709,0.17706,0.18809,0.21885,0.25165,0.30021,0.36723,0.45237,0.56262",\
 "0.15745,0.16742,0.17845,0.20921,0.24201,0.29057,0.35759,0.44273,0.55298",\
 "0.13087,0.14084,0.15187,0.18263,0.21543,0.26399,0.331,0.41615,0.5264",\
 "0.10229,0.11226,0.12328,0.15404,0.18685,0.2354,0.30242,0.38757,0.49782",\
 "0.05777,0.06773,0.07876,0.10952,0.14233,0.19088,0.2579,0.34305,0.4533",\
 "-0.00616,0.00381,0.01483,0.04559,0.0784,0.12695,0.19397,0.27912,0.38937",\
 "-0.09319,-0.08323,-0.0722,-0.04144,-0.00863,0.03992,0.10694,0.19209,0.30234",\
 "-0.20974,-0.19977,-0.18874,-0.15798,-0.12518,-0.07662,-0.0096,0.07555,0.18579");
        }
      }
    }
    pin("s_pix_tready") {
      direction : output;
      capacitance : 0.0017;
      rise_capacitance : 0.001667;
      rise_capacitance_range (0.001667, 0.001667);
      fall_capacitance : 0.001667;
      fall_capacitance_range (0.001667, 0.001667);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_31) {
 values("2.11865,2.2196,2.90236,3.42517",\
 "2.16601,2.26695,2.94972,3.47253",\
 "2.1961,2.29704,2.9798,3.50262",\
 "2.24296,2.34391,3.02667,3.54948",\
 "2.31025,2.4112,3.09396,3.61678",\
 "2.40187,2.50281,3.18558,3.70839",\
 "2.52454,2.62549,3.30825,3.83107");
        }
        rise_transition(template_32) {
 values("0.03464,0.15811,0.25444,0.68228,1.13011,1.87461");
        }
        cell_fall(template_31) {
 values("2.10476,2.19488,2.77574,3.22001",\
 "2.15212,2.24224,2.8231,3.26737",\
 "2.18221,2.27232,2.85319,3.29746",\
 "2.22907,2.31919,2.90005,3.34432",\
 "2.29636,2.38648,2.96735,3.41161",\
 "2.38798,2.47809,3.05896,3.50323",\
 "2.51065,2.60077,3.18163,3.6259");
        }
        fall_transition(template_33) {
 values("0.03089,0.13056,0.20825,0.3374,0.9179,1.52206");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_31) {
 values("2.11937,2.22032,2.90308,3.42589",\
 "2.16673,2.26767,2.95044,3.47325",\
 "2.19682,2.29776,2.98052,3.50334",\
 "2.24368,2.34463,3.02739,3.5502",\
 "2.31097,2.41192,3.09468,3.6175",\
 "2.40259,2.50353,3.18629,3.70911",\
 "2.52526,2.62621,3.30897,3.83178");
        }
        rise_transition(template_32) {
 values("0.03464,0.15811,0.25444,0.68228,1.13011,1.87462");
        }
        cell_fall(template_31) {
 values("2.10565,2.19577,2.77663,3.2209",\
 "2.15301,2.24313,2.82399,3.26826",\
 "2.18309,2.27321,2.85408,3.29834",\
 "2.22996,2.32008,2.90094,3.34521",\
 "2.29725,2.38737,2.96823,3.4125",\
 "2.38886,2.47898,3.05985,3.50412",\
 "2.51154,2.60166,3.18252,3.62679");
        }
        fall_transition(template_33) {
 values("0.03098,0.13065,0.20835,0.3375,0.91799,1.52216");
        }
      }
    }
  }
}
