/* FP32 sum for the merge testbenches, from the host's IEEE 754 arithmetic */
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" uint32_t fp32_add_ref(uint32_t a, uint32_t b);
#endif

uint32_t fp32_add_ref(uint32_t a, uint32_t b)
{
    float x;
    float y;
    float s;
    uint32_t bits;

    memcpy(&x, &a, sizeof x);
    memcpy(&y, &b, sizeof y);
    s = x + y;
    if (s != s) {
        return 0x7FC00000u;
    }
    memcpy(&bits, &s, sizeof bits);
    return bits;
}
