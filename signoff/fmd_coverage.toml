# Coverage exclusions and mutant settings, each with its reason

[[coverage.exclude]]
module = "fmd_xform"
text = ["6'd11: twiddle", "6'd13: twiddle", "6'd17: twiddle", "6'd19: twiddle", "6'd22: twiddle",
        "6'd23: twiddle", "6'd26: twiddle", "6'd27: twiddle", "6'd29: twiddle", "6'd31: twiddle",
        "6'd32: twiddle", "6'd33: twiddle", "6'd34: twiddle", "6'd37: twiddle", "6'd38: twiddle",
        "6'd39: twiddle", "6'd40: twiddle", "6'd41: twiddle", "6'd43: twiddle", "6'd44: twiddle",
        "6'd45: twiddle", "6'd46: twiddle", "6'd47: twiddle", "6'd48: twiddle", "default: twiddle"]
reason = "The twiddle index is q0 x k0 with q0 and k0 from 0 to 7, so it is never one of these values, none of which is such a product, and never above 49."

[[coverage.exclude]]
module = "fmd_stereo_taps"
text = ["default: value = 10'd0;"]
reason = "The tap index is {group, position} and the decimator only sets group to 0, 1 or 2, so the index never exceeds 23."

[[coverage.exclude]]
module = "fmd_stereo_audio"
text = ["audio_left <= (audio_out > 18'sd32767)", "audio_right <= (audio_out > 18'sd32767)"]
reason = "The de-emphasis input u is saturated to 32767, and from below the state y ends at most K - 1 = 20 above 64 u, so round(y / 64) never exceeds 32767."
