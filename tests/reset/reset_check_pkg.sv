// State shared by the reset testbenches and the clock-gate model.
package reset_check_pkg;

  bit checking;          // set once the resets have been released
  int unknown_enables;   // gate captures of an unknown enable while checking

endpackage
