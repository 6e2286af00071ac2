# Timing and repairs aim at a sign-off by Liberty tables on extracted wires, with no crosstalk margin.
set_signoff_aim -placed
