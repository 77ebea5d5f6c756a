# CTRL keeps its power-up value through reset, so the enables stay unknown until software writes them
s/      ctrl <= 3'b111;/      ctrl <= ctrl;/
