/* ==========================================================================
   bondpad_70x70.lib: timing view of the bond pad
   ========================================================================== */

/* The bond pad is metal only. Its pin is an input, as its LEF gives no
   direction, and carries no arc. Its load
   is part of the pad cell's own board-side pin. */
library (bondpad_70x70) {
    delay_model             : table_lookup;
    time_unit               : "1ns";
    voltage_unit            : "1V";
    current_unit            : "1mA";
    capacitive_load_unit (1, pf);
    pulling_resistance_unit : "1kohm";
    leakage_power_unit      : "1nW";
    nom_process             : 1.0;
    nom_temperature         : 25.0;
    nom_voltage             : 1.2;

    cell (bondpad_70x70) {
        area            : 4900.0;
        dont_use        : true;
        dont_touch      : true;
        pad_cell        : true;
        cell_leakage_power : 0.0;

        pin (pad) {
            direction   : input;
            is_pad      : true;
            capacitance : 0.0;
        }
    }
}
