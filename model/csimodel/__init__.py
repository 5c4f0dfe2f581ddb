"""Bit-exact integer model of the Kendal-CSI engine."""
