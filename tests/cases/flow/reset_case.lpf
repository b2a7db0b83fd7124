# ============================================================================
# reset_case.lpf : pins and clocks of the reset crossing test design
# ============================================================================

LOCATE COMP "source_clock"    SITE "A19";
FREQUENCY PORT "source_clock" 100 MHZ;

LOCATE COMP "sink_clock"      SITE "A6";
FREQUENCY PORT "sink_clock"   60 MHZ;

LOCATE COMP "reset_pin_n"     SITE "B17";
LOCATE COMP "source_request"  SITE "C17";
LOCATE COMP "source_data[0]"  SITE "A15";
LOCATE COMP "source_data[1]"  SITE "B15";
LOCATE COMP "source_data[2]"  SITE "C15";
LOCATE COMP "source_data[3]"  SITE "D15";
LOCATE COMP "sink_data[0]"    SITE "D16";
LOCATE COMP "sink_data[1]"    SITE "B18";
LOCATE COMP "sink_data[2]"    SITE "A18";
LOCATE COMP "sink_data[3]"    SITE "A14";
