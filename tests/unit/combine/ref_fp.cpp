// Reference arithmetic for the combine bench, built on the host's IEEE float unit
#include <cmath>
#include <cstdint>
#include <cstring>

namespace {

const uint32_t kQuietNan = 0x7FC00000u;
const uint32_t kSign = 0x80000000u;
const uint32_t kExponent = 0x7F800000u;

float to_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

uint32_t to_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, sizeof bits);
  return bits;
}

// Denormal to zero of the same sign
uint32_t flush_denormal(uint32_t bits) {
  return ((bits & kExponent) == 0) ? (bits & kSign) : bits;
}

}  // namespace

extern "C" unsigned ref_mul(unsigned element, unsigned weight) {
  const float x = to_float(flush_denormal((element & 0xFFFFu) << 16));
  const float w = to_float(flush_denormal((weight & 0xFFFFu) << 16));
  if (std::isnan(x) || std::isnan(w)) {
    return kQuietNan;
  }

  // Two 8-bit significands give a 16-bit product, so the double is exact.
  const double product = static_cast<double>(x) * static_cast<double>(w);
  if (std::isnan(product)) {
    return kQuietNan;
  }
  const uint32_t sign = std::signbit(product) ? kSign : 0u;
  const double magnitude = std::fabs(product);
  if (magnitude >= std::ldexp(1.0, 128)) {
    return sign | kExponent;
  }
  if (magnitude < std::ldexp(1.0, -126)) {
    return sign;
  }
  return to_bits(static_cast<float>(product));
}

extern "C" unsigned ref_add(unsigned a, unsigned b) {
  const float x = to_float(flush_denormal(a));
  const float y = to_float(flush_denormal(b));
  if (std::isnan(x) || std::isnan(y)) {
    return kQuietNan;
  }
  const float sum = x + y;
  if (std::isnan(sum)) {
    return kQuietNan;
  }
  return flush_denormal(to_bits(sum));
}
