[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal reset_pulse.sv
read -formal cru_reset_sync.sv
prep -top reset_pulse

[files]
tests/cases/reset_pulse.sv
rtl/cru_reset_sync.sv
