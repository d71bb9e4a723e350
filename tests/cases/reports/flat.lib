/* =========================================================================== */
/* flat.lib  Liberty stand-in for the flat load */
/* =========================================================================== */

library (flat) {
  time_unit : "1ps";
}
