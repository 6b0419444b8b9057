#include <stdint.h>
#include <string.h>
#include <xmmintrin.h>

#ifdef __cplusplus
extern "C" {
#endif

// Hardware FP32 add with FTZ and DAZ set and round to nearest. The control
// word is restored afterwards so that the simulator's own arithmetic is
// left untouched.
unsigned int fp32_hw_add(unsigned int a, unsigned int b)
{
    unsigned int saved = _mm_getcsr();
    _mm_setcsr((saved & ~0x6000u) | 0x8040u);

    float fa, fb, fs;
    memcpy(&fa, &a, 4);
    memcpy(&fb, &b, 4);
    fs = _mm_cvtss_f32(_mm_add_ss(_mm_set_ss(fa), _mm_set_ss(fb)));

    _mm_setcsr(saved);

    uint32_t sum;
    memcpy(&sum, &fs, 4);
    if ((sum & 0x7F800000u) == 0x7F800000u && (sum & 0x007FFFFFu) != 0)
        sum = 0x7FC00000u;
    return sum;
}

#ifdef __cplusplus
}
#endif
