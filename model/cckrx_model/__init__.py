"""Bit-accurate reference model of the CCKRX receive path."""
