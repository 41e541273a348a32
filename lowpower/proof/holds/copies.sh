# Sources, probes and abstraction of the hold miters' copies, for check_holds.sh and
# ../reads/check_gate_reads.sh; the caller sets holds (this folder) and icg_models first

# Sources and models of each miter
unit_files() { # miter rtl
    case $1 in
        capture) echo "$icg_models $holds/sram_model.v $2/atic_capture.v $2/atic_sram_256x64.v $2/atic_sram_256x32.v $2/atic_clock_gate.v" ;;
        datapath) echo "$icg_models $holds/pass_datapath.v $2/atic_aligner.v $2/atic_correlator_array.v $2/atic_tap_slice.v $2/atic_clock_gate.v" ;;
        tap_update) echo "$icg_models $2/atic_tap_update.v $2/atic_clock_gate.v" ;;
        replay) echo "$icg_models $2/atic_replay.v $2/atic_clock_gate.v" ;;
    esac
}

unit_name() {
    case $1 in
        capture) echo atic_capture ;;
        datapath) echo pass_datapath ;;
        tap_update) echo atic_tap_update ;;
        replay) echo atic_replay ;;
    esac
}

# The datapath's multipliers, adder tree and accumulators load free values in both copies, tied
# together where both copies load them from equal operands (datapath_miter.sv). The expression
# check proves those expressions the same in both copies.
slices="0 1 2 3 4 5 6 7 8 9 10 11"
arithmetic="w:u_correlator_array.slice*.u_slice.*_product0 w:u_correlator_array.slice*.u_slice.*_product1 w:u_correlator_array.slice*.u_slice.*_correlation0 w:u_correlator_array.slice*.u_slice.*_correlation1 w:u_aligner.partial_sum? w:u_aligner.partial_carry? w:u_aligner.cancellation? w:u_aligner.error0 w:u_aligner.error1"
operands="w:u_correlator_array.slice*.u_slice.upper_sample? w:u_correlator_array.slice*.u_slice.lower_sample? w:u_correlator_array.slice*.u_slice.upper_delayed? w:u_correlator_array.slice*.u_slice.lower_delayed? w:u_correlator_array.slice*.u_slice.error_pair w:u_aligner.filter_products"
counts="select -assert-count 48 w:u_correlator_array.slice*.u_slice.*_product0 w:u_correlator_array.slice*.u_slice.*_product1; select -assert-count 48 w:u_correlator_array.slice*.u_slice.*_correlation0 w:u_correlator_array.slice*.u_slice.*_correlation1; select -assert-count 24 w:u_correlator_array.slice*.u_slice.*_sum; select -assert-count 8 w:u_aligner.partial_sum? w:u_aligner.partial_carry? w:u_aligner.cancellation? w:u_aligner.error0 w:u_aligner.error1"
before_sums=""
ties=""
for j in $slices; do
    before_sums="$before_sums; abstract -state -enable u_correlator_array.slice[$j].u_slice.product_valid w:u_correlator_array.slice?$j?.u_slice.*_sum"
    ties="$ties; connect -unset u_correlator_array.slice[$j].u_slice.product_valid; connect -set u_correlator_array.slice[$j].u_slice.product_valid 1'1"
done

# Copy settings of each miter: probes, then abstraction of the before and after copies
probes() {
    [ "$1" = datapath ] && echo "$counts; expose $operands"
}
abstraction() { # miter copy
    [ "$1" = datapath ] || return 0
    if [ "$2" = before ]; then
        echo "abstract -state $arithmetic$before_sums"
    else
        echo "abstract -state $arithmetic w:u_correlator_array.slice*.u_slice.*_sum"
    fi
}
