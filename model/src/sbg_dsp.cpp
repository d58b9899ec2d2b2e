// Sideband generator arithmetic
#include "fixed.h"
#include "sbg.h"
#include "sbg_tables.h"

namespace narval {

namespace {

int bit_reverse(int value, int bits) {
    int result = 0;
    for (int b = 0; b < bits; ++b) result |= ((value >> b) & 1) << (bits - 1 - b);
    return result;
}

}  // namespace

SbgComplex sbg_twiddle(int exponent) {
    SbgComplex w;
    if (exponent < kSbgTwiddleWords) {
        w.i = kSbgCosine[exponent];
        w.q = kSbgSine[exponent];
    } else {
        w.i = -kSbgSine[exponent - kSbgTwiddleWords];
        w.q = kSbgCosine[exponent - kSbgTwiddleWords];
    }
    return w;
}

void sbg_ifft(SbgSymbol& data) {
    // Load in bit-reversed order
    SbgSymbol work;
    for (int n = 0; n < kSbgFftSize; ++n) work[bit_reverse(n, 11)] = data[n];

    // Radix-2 stages, scaled by 1/2 in stages 0 to 9
    for (int stage = 0; stage < 11; ++stage) {
        const int half = 1 << stage;
        const int shift = stage < 10 ? 18 : 16;
        for (int t = 0; t < kSbgFftSize / 2; ++t) {
            const int low = t & (half - 1);
            const int ia = ((t >> stage) << (stage + 1)) | low;
            const int ib = ia + half;
            const SbgComplex w = sbg_twiddle(low << (10 - stage));
            const SbgComplex a = work[ia];
            const SbgComplex b = work[ib];
            const int64_t pr = int64_t(b.i) * w.i - int64_t(b.q) * w.q;
            const int64_t pi = int64_t(b.i) * w.q + int64_t(b.q) * w.i;
            const int64_t ar = int64_t(a.i) << 17;
            const int64_t ai = int64_t(a.q) << 17;
            work[ia].i = int32_t(wrap(round_shift(ar + pr, shift), 18));
            work[ia].q = int32_t(wrap(round_shift(ai + pi, shift), 18));
            work[ib].i = int32_t(wrap(round_shift(ar - pr, shift), 18));
            work[ib].q = int32_t(wrap(round_shift(ai - pi, shift), 18));
        }
    }
    data = work;
}

int32_t sbg_window_rise(int offset, int window) {
    if (offset >= window) return 65536;
    const int64_t step = (int64_t(1) << 20) / window;
    const int exponent = int(((2 * offset + 1) * step + 1024) >> 11);
    const int32_t cosine = exponent < kSbgTwiddleWords ? kSbgCosine[exponent]
                                                       : -kSbgSine[exponent - kSbgTwiddleWords];
    return (131072 - cosine + 2) >> 2;
}

int32_t sbg_ramp_gain(int state, int offset, uint32_t gain_step) {
    const int32_t ramp = int32_t((int64_t(offset) * gain_step) >> 8);
    switch (state) {
        case kSbgRun: return 65536;
        case kSbgRise: return ramp;
        case kSbgFall: return 65536 - ramp;
        default: return 0;
    }
}

int32_t sbg_coefficient(int tap, uint32_t mu) {
    const int index = kSbgPhases * tap + int(mu >> 10);
    const int32_t fraction = int32_t(mu & 1023);
    const int32_t h0 = kSbgPrototype[index];
    const int32_t h1 = index + 1 < kSbgTaps * kSbgPhases ? kSbgPrototype[index + 1] : 0;
    return h0 + int32_t(round_shift(int64_t(h1 - h0) * fraction, 10));
}

}  // namespace narval
