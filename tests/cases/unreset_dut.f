tests/cases/nebo_mlse_unreset.sv
